repairs-3: clean release run of release 1.3
===========================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=6`` from a clean clone of commit
c24be11 (build folder empty, on a machine whose build cache was empty),
started 2026-12-24 10:27:47 UTC and ended 15:05:44 UTC: release 1.0's flow with its four repair
passes and trunk widening, release 1.1's search exponent ECO, the spare cell
ECO of release 1.2, the repair ECO of release 1.3, sign-off of
``acq_chip_repairs`` (``--record``) and then the project checks with
``SPARE_FLOPS=24``, ``REVISION_VALUE=0x0103`` and ``RELEASE_CHECKS="check-spares
check-revision"``. Commit c24be11 changes no flow input against run
repairs-2's commit 643d111 (only documents, signoff/pending's reason text and
the records in runs/).

Databases on the way
--------------------

The final databases were written at 12:32 UTC (release 1.0), 12:55 (1.1),
13:15 (1.2) and 13:38 (1.3), and release 1.3's GDS at 13:41.
``make picture`` on release 1.3's GDS drew a layout picture byte for byte
runs/repairs-2_layout.png, and ``make unit-picture`` one that differs from
runs/repairs-2_units.png in its title alone, so neither was added.
The development build of run repairs-2 was not on this machine, so its DEF,
netlist and database were not compared file by file. Every sign-off figure
below equals run repairs-2's.

Verdicts, as they came
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict and figures
   * - Sign-off of ``acq_chip_repairs`` (``--record``, in ``make signoff``,
       13:42 to 14:17 UTC)
     - ``SIGNOFF OPEN acq_chip_repairs (not signed off): 28 passed; open:
       routing; not applicable: lock, rebuilt, levels, faults, record``.
       ``routing`` open on the ``top_layer`` tool row alone (the same 44
       bond-pad ports), 5 of 6 items. ``lock`` is not applicable in a clone
       outside the project's workplace. Setup +0.0530 ns (slow, ``func`` and
       ``bist``), hold +0.0611 / +0.1280 / +0.0328 ns (slow, typical, fast),
       ``shift`` setup +0.373 ns (slow); ``frozen`` 7 of 7: 181 cells added
       and 136 removed, eco_cells_changed 317. IR 0.289% (3.13 mV), power
       24.31 mW, 40,466 logic cells, drc 0 violations, lvs 25 of 25, gatesim
       24 of 24, mutants 2 of 2. runs/signoff.csv came out byte for byte as
       run repairs-2 wrote it.
   * - ``signoff run signoff/acq_chip_repairs.toml --release -j 4 --out
       build/signoff/repairs_release`` (own output folder, started 14:00 UTC
       beside sign-off, ended 14:44 UTC)
     - ``SIGNOFF FAIL acq_chip_repairs (not signed off): 29 passed; failed:
       routing; not applicable: lock, rebuilt, levels, faults``. ``record``
       passed, 54 of 54 figures against runs/signoff.csv; ``routing`` fails
       on ``top_layer`` alone, since the release bars let no open row stand.
       Exit status 1.
   * - ``make handoff HANDOFF_RUN=repairs-3``
     - PASS, 14 views and their manifest.
   * - ``make handoff-check HANDOFF_RUN=repairs-3``
     - PASS. Both pad lists hold the same 64 rows as the database; the
       physical netlist with SPEF gives ``func`` setup 0.053 / 1.375 / 1.917
       ns and hold 0.061 / 0.128 / 0.033 ns at the slow, typical and fast
       corners, ``shift`` setup 0.373 ns (slow).
   * - ``make pad-list HANDOFF_RUN=repairs-3``
     - PASS, 64 pads, 12 core and 8 I/O supply pads as feed points;
       runs/pad_list.csv changed in its header line alone (run name and
       database path), and the committed list was kept.
   * - Project checks (in ``make signoff``, 14:17 to 15:05 UTC)
     - ``project-checks: PASS``; ``make signoff`` ended 15:05:44 UTC (4 h 38
       min) with exit status 0. Figures in the table below.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-em
     - PASS, worst Metal1 element 22.8% of the LEF limit at 1.25 times the
       run's power
   * - check-trunk
     - PASS, all 828 segments of 28 trunk nets at twice the minimum width
   * - check-clock
     - PASS, insertion 3.107 ns and skew 0.453 ns over 4,857 sinks
   * - check-idle-power
     - PASS, 9.2% of the combine pass (221 s)
   * - power-windows
     - PASS, 17 windows; worst drop VDD in pass B, 3.473 mV, 0.402% at 1.25
       times; worst supply element 25.5% of the LEF limit (Metal1, pass B),
       combine pass 23.0%; 1,179 s
   * - check-utilization
     - PASS, 53.99% on a square core of 2271.84 um (ceiling 54.0%)
   * - check-top-layer
     - PASS, no signal wire or via above Metal5 in 55,827 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS, 15 chains, 5,055 scan flip-flops; chains 6 to 8 are 373, 376
       and 374 cycles, chain 13 140
   * - reset-xcheck
     - PASS on the RTL and the netlist
   * - bist-netlist
     - PASS, BIST_PASS set and BIST_RESULT clear for all 13 macros
   * - check-spares
     - PASS, 12 clusters, 240 cells, 24 spare flip-flops, 3,853.8 um2
   * - check-revision
     - PASS, all 16 bits from the revision ties, 0x0103

Not run or not checked
----------------------

* The hold at the scan chain heads was not timed again in own per-corner runs
  of the ``shift`` mode; sign-off's ``slack`` gives ``shift`` hold +0.061 /
  +0.128 / +0.033 ns (slow, typical, fast) on this database.
* The DEF, netlist and database were not compared with run repairs-2's,
  whose build was not on this machine; the layout picture, runs/signoff.csv
  and the pad list (but for its header) came out the same.
* The ``--release`` run fails, as for releases 1.0 to 1.2, on the
  ``top_layer`` tool row alone, so release 1.3 is not signed off.
