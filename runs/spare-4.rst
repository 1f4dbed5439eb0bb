spare-4: clean release run of release 1.2
=========================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=6`` from a clean clone of commit
4de0b06 (build folder empty), started 2026-12-23 07:34:26 UTC and ended
11:04:20 UTC (3 h 30 min), exit status 0: release 1.0's flow with its four
repair passes and trunk widening, release 1.1's search exponent ECO, the spare
cell ECO of release 1.2, sign-off of ``acq_chip_spare`` (``--record``) and then
the project checks with ``SPARE_FLOPS=24`` and ``RELEASE_CHECKS="check-spares
check-revision"``. Commit 4de0b06 changes no flow input against run spare-3's
ECO flow commit da56d3c (only the README, signoff/pending's reason text and
the records in runs/).

Databases on the way
--------------------

Release 1.0's final database was written at 09:11 UTC, release 1.1's at
09:33 and release 1.2's GDS at 09:56. Release 1.2's ``6_final.def`` and
``6_final.v`` came out byte for byte those of
run spare-3. The three ``6_final.odb`` files (releases 1.0, 1.1 and 1.2)
differ from the development build's near their ends only; the DEF, the
netlist and every sign-off figure but a run time are the same. All 224
figures of sign-off's report equal run spare-3's except
``rtl_simulation_s`` (19.7 s and 21.0 s).

Verdicts, as they came
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict and figures
   * - Sign-off of ``acq_chip_spare`` (``--record``, in ``make signoff``,
       09:57 to 10:31 UTC)
     - ``SIGNOFF OPEN acq_chip_spare (not signed off): 28 passed; open:
       routing; not applicable: lock, rebuilt, levels, faults, record``.
       ``routing`` open on the ``top_layer`` tool row alone (the same 44
       bond-pad ports), 5 of 6 items. ``lock`` is not applicable in a clone
       outside the project's workplace, as in run exponent-3. Setup +0.0530
       ns (slow, ``func`` and ``bist``), hold +0.1865 / +0.1293 / +0.0323 ns
       (slow, typical, fast), shift setup +0.420 ns (slow); ``frozen`` 7 of
       7: cells added 240, removed 0, resized 0, moved 0, nets rerouted 248,
       eco_cells_changed 240 (goal at most 300). IR 0.289% (3.12 mV), power
       24.267 mW, drc 0 violations (2,027 s), lvs 25 of 25, mutants 2 of 2
       (1,920 s). runs/signoff.csv came out byte for byte as run spare-3
       wrote it.
   * - Project checks (in ``make signoff``, ended 11:04 UTC)
     - ``project-checks: PASS``; ``make signoff`` exit status 0. Figures in
       the table below.
   * - ``signoff run signoff/acq_chip_spare.toml --release -j 4 --out
       build/signoff/spare_release`` (own output folder, started 10:31 UTC
       once sign-off had written its report, beside the project checks;
       ended 11:04 UTC)
     - ``SIGNOFF FAIL acq_chip_spare (not signed off): 29 passed; failed:
       routing; not applicable: lock, rebuilt, levels, faults``. ``record``
       passed, 54 of 54 figures against runs/signoff.csv; ``routing`` fails
       on ``top_layer`` alone, since the release bars let no open row stand.
       Exit status 1.
   * - ``make handoff HANDOFF_RUN=spare-4``
     - PASS, 14 views and their manifest (50 s).
   * - ``make handoff-check HANDOFF_RUN=spare-4``
     - PASS. Both pad lists hold the same 64 rows as the database; the
       physical netlist with SPEF gives ``func`` setup 0.053 / 1.374 / 1.916
       ns and hold 0.187 / 0.129 / 0.032 ns at the slow, typical and fast
       corners, ``shift`` setup 0.420 ns (slow).
   * - ``make pad-list HANDOFF_RUN=spare-4``
     - PASS, 64 pads, 12 core and 8 I/O supply pads as feed points;
       runs/pad_list.csv changed in its header line alone (run name and
       database path).
   * - ``make picture`` and ``make unit-picture`` (``FLOW_VARIANT=spare-4``)
     - runs/spare-4_layout.png, byte for byte run spare-3's layout picture,
       and runs/spare-4_units.png (the same picture but for its title).
   * - check-revision of commit da7bdff (inversions counted) on this
       database
     - PASS, 0x0102.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-em
     - PASS, worst 22.8% of the LEF limit (a Metal1 followpin of VDD,
       1.25 times the run's power)
   * - check-trunk
     - PASS, all 814 segments of 28 trunk nets at twice the minimum width
   * - check-clock
     - PASS, insertion 3.106 ns, skew 0.453 ns over 4,850 sinks (4,824
       flip-flop clock pins and 26 SRAM clock pins), 24 spare flip-flops
       left out, 24 expected
   * - check-idle-power
     - PASS, 9.1% (184 s)
   * - power-windows
     - PASS, 17 windows; worst drop VDD in pass B, 3.468 mV, 0.401% at 1.25
       times; worst supply element 25.5% of the LEF limit (Metal1); 863 s.
       The rows of pass B, pass D, combine and idle equal run spare-3's
       records (runs/spare-3_ir.rst, runs/spare-3_em.rst); the other rows
       were not compared one by one.
   * - check-utilization
     - PASS, 56,319 cells, 853,334 um2, 53.92% (ceiling 54.0%)
   * - check-top-layer
     - PASS, no signal wire or via above Metal5 in 55,782 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS, 15 chains, 5,045 scan flip-flops, 24 spare flip-flops left out,
       24 expected
   * - reset-xcheck
     - PASS on the RTL and the netlist
   * - bist-netlist
     - PASS, 13 macros
   * - check-spares
     - PASS, 12 clusters, 240 cells, 24 spare flip-flops, 3,853.8 um2; its
       report file is byte for byte run spare-3's (the table in doc/plan.rst,
       Spare cells)
   * - check-revision
     - PASS, all 16 bits from the revision ties, 0x0102 (the check of commit
       4de0b06)

Not run or not checked
----------------------

* The metal-only trial was not run on this build; its runs (revision-trial,
  revision-trial-2) used run spare-3's database, whose DEF and netlist this
  run reproduced byte for byte.
* ``make signoff-1.1`` and ``make signoff-1.0`` were not run: release 1.1's
  and 1.0's databases were rebuilt on the way but not signed off again here.
* The odb files were compared by ``cmp`` only; the bytes that differ were not
  decoded.
