spare-3: the spare cell ECO, signed off as far as the tool allows
=================================================================

This run built release 1.2 with the ECO flow of commit da56d3c on release
1.1's final database of the clean run exponent-3 (commit 2b53c15), linked into
the build folder unchanged: ``make spare-stages`` with 8 threads on
2026-12-23 from 03:20 UTC, then sign-off of ``acq_chip_spare`` (``-j 8
--record``) and the project checks. It was built under the variant name
``spare_cells2`` (``SPARE_VARIANT=spare_cells2``), so that run spare-2's
sign-off could go on reading ``spare_cells_eco``; its result, report and log
folders were then renamed to ``spare_cells_eco``. The logs therefore name
``spare_cells2_eco`` in their paths.

ECO
---

::

    eco spare: REVISION 0x0102 from 24 cells
    eco spare: 0 gates left without a load and removed:
    eco spare: 240 spare cells in 12 clusters
    eco spare: repair limited to 156 nets, 55630 held
    eco spare: repair added 0 cells and resized 0:
    eco spare: 24 routed nets unwired, 108 nets to route
    open clock nets after route 0: 12
    open clock nets after route 1: 0
    spare_after slow slow: WNS 0.053 ns, TNS 0.0 ns, hold WNS 0.028 ns
    check_opens: 0 of 55738 routed nets open
    eco slack: slow setup 0.053 ns, hold 0.187 ns
    eco slack: fast setup 1.916 ns, hold 0.032 ns
    eco slack: no negative slack, no last repair

The clusters took the same sites as in runs spare-1 and spare-2. No placed
cell moved, and the REVISION patch left no gate without a load, so there were
no dead gates to remove. The ECO and its tail took 20 minutes.

Sign-off
--------

The first sign-off of this database was killed by the kernel's out-of-memory
handler (``Out of memory: Killed process ... (python3) ... anon-rss:14644384kB``)
while drc ran beside the metal-only trial's sign-off and ``power-windows``.
Every check that had finished by then had passed. The second run, alone::

    SIGNOFF OPEN acq_chip_spare (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``slack``
     - 60 of 60 items. Setup +0.0530 ns (slow, ``func`` and ``bist``, the
       FFT's ``work1_din[11]``), hold +0.1865 / +0.1293 / +0.0323 ns (slow,
       typical, fast), recovery +0.438 ns, removal +0.885 ns (slow) and
       +0.228 ns (fast), shift setup +2.493 ns
   * - ``frozen``
     - 7 of 7 items; cells added 240, removed 0, resized 0, moved 0, nets
       rerouted 248. The ECO made 264 cells (240 spare, 24 REVISION); the
       tool's count is 24 short, the number of spare flip-flops that
       ``except`` lists.
       eco_cells_changed 240 against the goal of 300.
   * - ``equiv``, ``rtl``
     - 6 of 6 items each, against the patched synthesis and the patched RTL
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass; the same five mutants survive as in release 1.1 (17, 24, 90, 99,
       110), none in the REVISION logic
   * - ``grid``, ``ir``
     - 11 of 11 items; VDD 0.289% (3.12 mV), VSS 0.212%
   * - ``drc``, ``lvs``
     - 0 violations (2060 s); 25 of 25 items
   * - ``routing``
     - open on ``top_layer`` alone (the 44 bond-pad ports), listed as a
       'tool:' row; 0 opens, shorts and rule violations
   * - ``size``, ``power``
     - 40,385 logic cells, 853,334 um2; 24.27 mW

runs/signoff.csv gained the 52 ``acq_chip_spare`` figures of this run.

Project checks
--------------

Each was run with ``make -f signoff/scripts.mk CHECK_RESULTS=.../spare_cells_eco
SIGNOFF_RUN=build/signoff/acq_chip_spare DESIGN_JSON=eco/spare_cells/design.json
SPARE_FLOPS=24``, one at a time, not as ``make signoff``'s single step.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-em
     - PASS, worst 22.8% of the LEF limit (a Metal1 rail, combine pass, 1.25
       times); run again after the second sign-off
   * - check-trunk
     - PASS, all 814 segments of 28 trunk nets at twice the minimum width
   * - check-clock
     - PASS, insertion 3.106 ns, skew 0.453 ns over 4,850 sinks, 24 spare
       flip-flops left out, 24 expected; run again after the second sign-off
   * - check-idle-power
     - PASS, 9.1%
   * - power-windows
     - PASS, worst drop 0.401% and worst element 25.5% at 1.25 times
       (records spare-3_ir and spare-3_em), 1088 s
   * - check-utilization
     - PASS, 53.92% (ceiling 54.0%)
   * - check-top-layer
     - PASS, no signal wire or via above Metal5 in 55,782 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS, 15 chains; 5,045 scan flip-flops, 24 spare flip-flops left out,
       24 expected
   * - reset-xcheck
     - PASS on the RTL and the netlist
   * - bist-netlist
     - PASS, 13 macros
   * - check-spares
     - PASS, 12 clusters of 240 cells, 24 spare flip-flops, 3,853.8 um2
       (table in doc/plan.rst, Spare cells)
   * - check-revision
     - PASS, all 16 bits from the revision ties, 0x0102

``check-idle-power`` and ``power-windows`` failed first::

    power_sim: FAIL, Verilator could not build the RTL bench, see build/power_work/idle/rtl.build.log
    make[1]: *** No rule to make target '/tmp/r12/signoff/scripts/power_window.cpp', needed by 'power_window.o'.  Stop.

The build folder held Verilator's object folders from run exponent-3, made in
a clone at /tmp/r12, and their make rules named that clone's sources.
``power_sim.sh`` now empties each object folder before it builds; both checks
then passed.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make pad-list`` with
``HANDOFF_RUN=spare-3`` passed. The views load as release 1.1's did; the
netlists have 55,454 and 134,995 cell instances, and the physical netlist with
SPEF gives ``func`` setup 0.053 / 1.374 / 1.916 ns and hold 0.187 / 0.129 /
0.032 ns at the slow, typical and fast corners. runs/pad_list.csv changed in
its header alone.

Against release 1.1
-------------------

Setup is unchanged at +0.053 ns, fast-corner hold lost 0.001 ns, recovery
0.009 ns, and removal gained 0.027 ns. Utilization rose by 0.26 points, from
53.66% to 53.92%, under the 54.0% ceiling. The supply figures are release
1.1's to the listed digits.

Repeat under the plain variant
------------------------------

``make spare-stages FLOW_THREADS=8`` was then run again on the same inputs
under the release's own variant name (``spare_cells``), 05:12 to 05:31 UTC.
Its ``6_final.def``, ``6_final.v`` and ``6_final.odb`` are byte for byte run
spare-3's, its ``6_final.spef`` differs in the ``*DATE`` line alone, and
KLayout's ``LayoutDiff`` finds its ``6_final.gds`` equal to spare-3's (the
files differ in their bytes, not in their content). ``signoff run signoff/acq_chip_spare.toml -j 6 --release`` (own output
folder, 05:39 to 06:21 UTC) on this repeat::

    SIGNOFF FAIL acq_chip_spare (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

It failed on ``top_layer`` alone, since the release bars let no pending row
stand, and exited 1. Its ``record`` check passed 54 of 54 figures against the
rows that spare-3's sign-off wrote into runs/signoff.csv.

Not done in this run: the clean release run from a clean checkout.
