mutants: surviving mutants of the sign-off draw
===============================================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and runs the bench on each. ``signoff run signoff/acq_chip.toml
--only bench,mutants -j 4`` on the bench of commit 22b7d48 (before) and 7331b2c
(after) gave::

   before  PASS mutants  27 of 30 caught, control 17 of 20; survivors 5, 17, 24, 90, 99, 107
   after   PASS mutants  28 of 30 caught (93.3%, at least 85), control 17 of 20 (85%)
           5,all,caught,test=strong_period,"rtl/acq_combiner.sv:215: ...gen_period[10].value[8] stuck at 0 ..."

Survivors 17 and 24 belong to the draw over all modules, and 90, 99 and 107 to
the draw in control logic. The same command with ``-j 3`` on commit 31e83f4
gave the same result, in 7 minutes 49 seconds::

   PASS  mutants      2 of 2 items passed, 468 s
   pass all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   pass control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Killed
------

Mutant 5 holds bit 0 of period 10's imaginary part at 0 in the combiner's
period matrix. In the three earlier cases, period 10's block exponent is one
below the largest, so the bit is always shifted out. The model now generates
``gps_strong_period``, with the signal 12 dB stronger in period 10, whose
exponents are 14 everywhere but 15 in periods 5 and 11 and 16 in period 10, and
``test=strong_period`` compares its peak list with the model. Under mutant 5
six peak words differ, as the model predicts.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test sees it
   * - 17
     - the capture request one core cycle early
     - The interface specification fixes the first sample only while
       ``clk_sample`` is held still, so no check taken from it can tell one
       cycle from the other.
   * - 24
     - BUF1's clock-gate test pin stuck at 1 (pin ``SCE`` of
       ``u_core.u_buf1.u_macro_gate.gate``)
     - The macro's clock then runs with ``A_MEN`` low, which costs only power
       and changes no pin of the chip. Only a check inside the design sees it:
       the control bench's SRAM clock check (below).
   * - 90
     - the BIST done flag without its reset (``u_core.u_mbist.done``)
     - Only the sequencer reads it, in its BIST state, and the BIST clock's
       first edge clears it at the edge that enters that state. Only a
       four-state check inside the design sees it: the control bench's reset
       check in its Icarus run (below); ``reset-xcheck`` checks outputs only.
   * - 99
     - the code generator's taps reloaded every cycle
     - The taps follow the latched PRN, which changes only when a search is
       accepted, so reloading them gives the same values.
   * - 107
     - the BIST's ``wait_count`` arm
     - An equivalent mutant: the other branch sets ``wait_count`` only in the
       element where ``two_ops`` is 0. The proof was left undecided, so this
       rests on reading the RTL.

Two mutants named after the first full pass, the combiner's unused ``busy``
output and the exponents not cleared at start, were not in this draw. The
first has no reader in ``acq_core``, and every exponent is written again in
every period before the combine pass reads it.

Checks inside the design
------------------------

Mutants 24 and 90 stay survivors, because no bench check can reach them at
every level where the bench runs. The mutants check builds the bench against a
flat netlist of the RTL (one module ``acq_chip`` with numbered nets), and gate
simulation against flat netlists, with the same defines as the RTL run
(``-DFUNCTIONAL -DUNIT_DELAY=``). A reference into ``dut`` can therefore not be
confined to the RTL run, and the design check fails it in any case. A scratch
copy of the bench with an idle-clock count on ``u_buf1.macro_clk`` and a check
of ``u_mbist.done`` at the rise of ``rst_n`` elaborated on the RTL, but not on
the mutants check's netlist, and failed the design check::

   %Error: build/mutants_tb/probe/acq_chip_tb.sv:73:24: Can't find definition of 'u_core' in dotted scope/variable: 'dut.u_core'
   fail bench/inside: 4 places where the bench reaches inside the design: tb/acq_chip_tb.sv:73 dut.u_core, ...

A four-state check of ``done`` needs a four-state simulator as well, which the
bench's Verilator runs are not. The bench was left unchanged.

Checks in the control bench
---------------------------

The control unit bench (``tests/unit/control``) reaches inside the design, so
two checks there now see mutants 24 and 90, which the top-level bench cannot
reach:

- every SRAM's ``macro_clk`` may rise only in a cycle whose ``men`` or
  ``bist_men`` was set before the core clock's edge, or with ``scan_en`` set;
  the bench counts the edges of all 13 macros (235,610 in accesses, none
  outside, on the RTL);
- at the end of every chip reset, ``u_core.u_mbist.done`` is 0. The bench's
  clocks now start at 10 ns, after the reset is applied, so that a register
  that the reset does not clear keeps its unknown value into the first reset;
  the bench's Icarus run, now part of ``make unit`` beside the Verilator run,
  is the four-state check.

Each mutant was applied by hand to a scratch copy of the RTL and run with
``RTL_DIR`` set (``bash tests/unit/control/run.sh [icarus]``)::

   mutant 24 (SCE of the 1024x64 wrappers' macro gate at 1), Verilator: FAIL, 3,143,620 macro clock edges outside an access (u_buf1 among them)
   mutant 24, Icarus: FAIL, the same count
   mutant 90 (done not reset), Icarus: FAIL, "BIST done flag is x at the end of a reset at 205.0 ns"
   mutant 90, Verilator: PASS (two-state: the flag starts at 0)
   RTL, Verilator and Icarus: PASS, 2,081 checks

The scratch mutant 24 ties the test pin of the macro gate in every 1024x64
wrapper (BUF0, BUF1 and the eight banks), a superset of the drawn mutant, which
ties BUF1's alone; the check names each macro whose clock ran, BUF1 among
them. Sign-off's mutants check runs the top-level bench only, so its draw
still lists 24 and 90 as survivors.

Not covered
-----------

No case leaves periods 0, 1, 6 or 9 at the largest exponent, so a stuck low bit
of those periods' values would survive if the draw picked one.

Release 1.1
-----------

Sign-off of ``acq_chip_eco`` draws its mutants from the patched RTL with the
patched bench (run exponent-1, and CI). It catches 28 of 30 over all modules
and 17 of 20 in control logic. Survivors 17, 24, 90 and 99 are those of
release 1.0, above. Mutant 107 was proved equivalent in this draw and
replaced by mutant 110, which survives: ``step == STEP_IDLE`` stuck at 0 in
the correlator's record of the exponents and the longest period, so that
neither is cleared when a search starts. Every search writes all 16
exponents before the combine pass reads them, ``engine_rst_n`` clears both
registers in an aborted search, and every period takes the same 23,736
cycles, so the longest period of one search equals that of the next. No
output can show the change, so 110 is taken as equivalent by reading the RTL;
its proof was left undecided.

No drawn mutant falls in the new register logic (SEARCH_EXPONENT's six
flip-flops and the two read terms). Hand-edited bad designs stand in for it
(runs/exponent-1.rst): each of them fails the patched bench. The cases give
``E_max`` of 15 and 16 alone, so a SEARCH_EXPONENT bit 5 stuck at 0 would
pass the bench. scripts/exponent_probe.py ran the release 1.0 model on 36
extreme captures (the no-edge GPS case at 60 and 90 dB-Hz, every constant
sample, uniform random samples, and noiseless code-matched captures on every
pair of sample values); the largest ``E_max`` of any was 18 (run of
2026-12-22). The design specification (Period exponent) now derives from the
arithmetic that ``E_p`` is at most 27 for any samples at the pins, so bit 5
always reads 0 and a bit 5 stuck at 0 cannot show at any output. The bench
still never sees bit 5 at 1, and that stays listed; the derivation takes the
stage-by-stage bound of the modulus with rounding as a small additive term,
and was written by reasoning, not checked by a tool.
