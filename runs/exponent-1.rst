exponent-1: the search exponent ECO on release 1.0's final database
====================================================================

This run developed and first completed the release 1.1 ECO (SEARCH_EXPONENT at
0x0C, REVISION at 0x0D). It started from the final database of release 1.0 as
run closure-7 built it (``final_eco/6_final.odb``, after the four repair
passes and the trunk widening), linked into the build folder unchanged, and
ran ``make exponent-patch exponent-route exponent-tail`` with 8 threads, then
sign-off with ``-j 8`` and the project checks on the result, on 2026-12-22.

Patch
-----

The patched RTL was synthesized with the release's own settings
(``make eco-synth``, 40 s). The same synthesis of the unpatched RTL gave a
netlist byte for byte equal to release 1.0's, so the flow's synthesis repeats.
The patched netlist has 5,076 registers and clock gates, 6 more than the
release.

Copying the changed registers' fan-in cones whole would not meet the ECO's
own target of 300 cells added and removed. In the patched netlist, the cones
of the seven changed read-data bits and the six new flip-flops hold 253 logic
cells (ABC's buffers aside), and the old cones of those bits 228. ABC merges
the new read terms deep into the read multiplexer, so every gate above them
changes. ``flow/eco_patch.py`` therefore copies a cone only down to the nets
that the database already has. It simulates both netlists with 16,384 random
patterns at every register, macro, pad and port, and joins a copied gate's
input to the database net whose driver gives the same signature (or to an
inverter on the opposite one). Sign-off's ``equiv`` then proves the result
against the patched synthesis.

- 4,967 registers matched by name. The other 103 are FFT and correlator
  registers that synthesis named differently this time (``token_k[0][10]``
  for ``token_k[1][0]``), matched by the signatures of their inputs in nine
  rounds.
- A first derivation stopped with ``eco patch: FAIL, 6 database registers have
  no match``: synthesis had named the combiner's ``exponent_max`` flip-flops
  after the new output port. The port is now named ``exponent_max``, so the
  registers keep their names.
- With 256 patterns, read_data[2] counted as unchanged, because its new term
  (a read of 0x0C with SEARCH_EXPONENT bit 2 set) came up in fewer than 1 in
  512 patterns. With 16,384 all seven bits are found.

::

    eco patch: 6 registers not in the database: u_core.u_regs.search_exponent_last\[0\]$_DFFE_PN0P_ ...
    eco patch: 19 register inputs changed: u_core.u_regs.read_data\[0\]$_DFFE_PN0P_/D ... read_data\[8\] ...
    eco patch: 6 registers, 156 gates and 162 nets added, 7 inputs reconnected, 109 cells removed

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change that followed
   * - 1
     - stopped at the repair with ``EST-0104`` (inconsistent parasitics state)
     - estimate the new nets and read the extraction again after the edits
   * - 2
     - ``repair_design`` found 73 fanout and 40 capacitance violations and put
       150 buffers on 113 nets that the ECO had not touched; stopped by hand
     - every net whose pins did not change is held (dont_touch) during the
       repair. Those are release nets over the fanout limit only with their
       antenna diodes, which the release's own passes also leave alone.
   * - 3
     - completed, below
     -

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Extraction, edits, placement, repair
     - 3 min
     - 162 cells in, 109 out; new flip-flops between
       ``read_address_core[6]`` and ``write_address_core[6]`` in their scan
       chain; leaf buffer ``eco_exponent_clock``, a copy of
       ``clkbuf_leaf_23_u_core.regs_clk`` (sg13g2_buf_16), on branch
       ``clknet_3_6__leaf_u_core.regs_clk`` (6 loads, now 7); repair held
       55,243 nets, fixed 11 fanout violations with 13 buffers, found no setup
       or hold violation
   * - Incremental and detailed route
     - 10 min
     - 411 nets routed (235 of them unwired first); antennas: 2 nets, one
       round; 11 clock nets open after the first route, 0 after the second
   * - Trunk widening, open nets
     - 3 min
     - all 28 trunk nets widened, 4 crowding signal nets rerouted, router
       markers in the checked windows 13 before, 0 after; 0 of 55,654 nets
       open
   * - Extraction and slack
     - 2 min
     - slow setup +0.053 ns, hold +0.187 ns; fast setup +1.919 ns, hold
       +0.033 ns; no last repair pass
   * - Final views, seal ring, fill
     - 3 min
     -

The slack check of the tail (``flow/eco_slack_check.tcl``) was also run on a
database with negative slack, run closure-7's database after its first repair
pass, and asked for the last repair pass as it should::

    eco slack: slow setup -0.088 ns, hold 0.072 ns
    eco slack: fast setup 1.920 ns, hold -0.013 ns
    eco slack: negative slack, a last repair pass follows

Sign-off
--------

``signoff run signoff/acq_chip_eco.toml -j 8 --record``, 06:45 to 07:22 UTC:
``SIGNOFF OPEN``, 28 checks pass, only the ``top_layer`` tool row open (the
44 bond-pad ports, as on release 1.0). ``equiv`` and ``rtl`` prove every point
(``points.txt`` empty). ``frozen`` passes with the exceptions that
``make exponent-frozen`` writes from the patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure-7)
     - exponent-1
   * - Setup slack, slow (func, bist)
     - +0.054 ns
     - +0.053 ns
   * - Hold slack, slow / typical / fast
     - +0.196 / +0.135 / +0.037 ns
     - +0.187 / +0.130 / +0.033 ns
   * - Logic cells
     - 40,295
     - 40,305
   * - Cells added, removed, moved, resized
     -
     - 176, 109, 0, 0 (eco_cells_changed 285, goal at most 300)
   * - Nets rerouted
     -
     - 765
   * - Power, IR drop VDD
     - 24.26 mW, 0.289%
     - 24.27 mW, 0.289%
   * - Bench simulation, 9 runs
     - 14.4 s (8 runs)
     - 18.4 s

Project checks
--------------

``make -f signoff/scripts.mk project-checks`` on the ECO database and the
sign-off run above, with the patched copy's design description, 07:25 to
08:00 UTC. Two checks failed on this first pass, both in the project's own
scripts, not in the design:

- power-windows: ``no [power.sources] for VDD and VSS in
  signoff/acq_chip.toml``. The feed points had moved with the other shared
  settings into signoff/acq_chip_common.toml. The script and
  ``scripts/ir_record.py`` now read that file.
- check-idle-power: ``the run ended before window idle closed``. A FIGURE
  line rounds its time to the nearest ns, and the patched bench's idle window
  ended, by that figure, a fraction of a nanosecond after the run's last step
  (the release bench's ended a fraction before it). The window counter now
  closes a window up to half a nanosecond after the last step.

Both were run again on the same database after the fix (08:24 to 08:45 UTC)
and passed. The other eight passed on the first pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (closure-7)
     - exponent-1
   * - check-em (combine pass, 1.25 x)
     - 22.8%
     - 22.8%
   * - check-trunk
     - all 815 segments wide
     - all 813 segments wide
   * - check-clock, slow corner
     - 3.101 ns, skew 0.450 ns, 4,844 sinks
     - 3.108 ns, skew 0.453 ns, 4,850 sinks
   * - check-idle-power
     - 9.1% (2.216 of 24.329 mW)
     - 9.1% (2.219 of 24.335 mW)
   * - power-windows, worst drop and element
     - 0.401% (pass B), 25.5%
     - 0.401% (pass B), 25.5%
   * - check-utilization
     - 53.60%
     - 53.66% (849,117 um2)
   * - check-top-layer, scan-shift-sim, reset-xcheck, bist-netlist
     - pass
     - pass (the six new flip-flops shift in their chain)

``make handoff`` and ``make handoff-check`` ran on this database into a
scratch folder. Every view loaded, and the check failed only on the pad list:
the committed runs/pad_list.csv is release 1.0's, and one supply pad's
current differs in the last digit (pad 7, 4.23 against 4.24 mA). ``make
pad-list`` renews the committed list from the release database.

The bench, coverage and mutants checks ran on the patched bench and RTL:
coverage passes, mutants 28 of 30 and 17 of 20 in control logic. No drawn
mutant falls in the new register logic, so the mutant figures say nothing about
the new checks. The hand-edited bad designs below are the evidence for them.
Each was an edit of ``acq_regs.sv`` in a scratch copy of the patched tree, run
through the patched bench in Verilator:

- SEARCH_EXPONENT not cleared at a search start: test=two_searches fails
  ("SEARCH_EXPONENT in PHASE 1 of the search: register 0x0c reads
  0x0000000f, expected 0x00000000");
- not cleared by ENGINE_RESET: test=beidou fails;
- REVISION 0x0100: test=registers, test=chip_reset and test=two_searches
  fail;
- not cleared by ``rst_n``: test=two_searches fails.

Each clear fault is caught by one run only. The cases give ``E_max`` of 15
and 16 alone, so SEARCH_EXPONENT bit 5 is never 1 in the bench, and a bit 5
stuck at 0 would pass it. That the value is taken in the very cycle in which
SEARCH_DONE is set cannot be seen over SPI. The bench checks it only after the
interrupt.
