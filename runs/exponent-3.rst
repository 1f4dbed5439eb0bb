exponent-3: clean release run of release 1.1
============================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=6`` from a clean clone of commit
2b53c15 (build folder empty), started 2026-12-22 17:52 UTC: release 1.0's
flow with its four repair passes and trunk widening, the search exponent ECO,
sign-off of ``acq_chip_eco`` (``--record``) and then the project checks.
Commit 2b53c15 changes no flow input against the release commit c019515 (only
the README, the integration notes and the records in runs/). It replaces run
exponent-2, which stopped before its project checks and its release run.

Release 1.0's database on the way
---------------------------------

The rebuilt release-1.0 database (``final_eco/6_final.odb``, 19:48 UTC) gave
release 1.0's figures in the flow's own report: setup +0.054 ns, hold +0.196 ns
(slow) and +0.037 ns (fast). ``signoff run signoff/acq_chip.toml --only
routing`` on it (its own output folder) tried release 1.0's ``top_layer`` tool
row again with signoff 1.6d: the same 44 nets above Metal5, each a signal
port on its TopMetal2 bond pad; the row stays open.

Verdicts, as they came
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict and figures
   * - Sign-off of ``acq_chip_eco`` (``--record``, ended 20:57 UTC)
     - ``SIGNOFF OPEN``: 28 checks pass, only ``routing`` open on the
       ``top_layer`` tool row (the same 44 bond-pad ports); ``lock``,
       ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable.
       Setup +0.0529 ns (slow, ``func`` and ``bist``, endpoint the FFT's
       ``work1_din[11]``), hold +0.1875 / +0.1298 / +0.0327 ns (slow, typical,
       fast), recovery +0.447 ns, removal +0.858 ns (slow) and +0.219 ns
       (fast), shift setup +0.440 ns. Cells added 176, removed 109, moved 0,
       resized 0, 765 nets rerouted (eco_cells_changed 285, goal at most 300).
       Cell area 849,117 um2, power 24.267 mW, IR 0.289% (3.12 mV), DRC and
       router violations 0. runs/signoff.csv came out byte for byte as run
       exponent-2 wrote it.
   * - ``signoff run signoff/acq_chip_eco.toml --release -j 4`` (own output
       folder, started 20:30 UTC after the GDS was written; ended 21:17 UTC)
     - ``SIGNOFF FAIL``: 29 checks pass (``record`` too, 54 of 54 figures
       against runs/signoff.csv), ``routing`` fails on the ``top_layer`` row
       alone, since the release bars let no open row stand. Exit 1.
   * - ``make unit-picture`` and ``make picture`` on the ECO database
     - runs/exponent-3_units.png and runs/exponent-3_layout.png; the layout
       picture is byte for byte that of run exponent-2.
   * - ``make pad-list HANDOFF_RUN=exponent-3``
     - PASS, 64 pads; the same rows as run exponent-2's list (pad 7,
       ``pad_vss_0``, 4.24 mA); only the header names the run.
   * - ``make handoff``, first try (20:54 UTC)
     - FAIL: ``handoff_manifest: FAIL, build/signoff/acq_chip_eco/report.json
       not found``. It was started while sign-off was still running, before
       sign-off had written its report.
   * - ``make handoff``, after sign-off
     - PASS, 14 views and their manifest.
   * - ``make handoff-check``, first try
     - FAIL on the pad list alone: the integration notes' full pad table still
       gave release 1.0's 4.23 mA for pad 7 (the current table beside it had
       been renewed after run exponent-2, this row had not). Every other view
       loaded and passed.
   * - ``make handoff-check``, after the notes' pad 7 row was set to 4.24 mA
     - PASS: manifest, pad list, GDS and LEF in KLayout (337 cells, seal ring,
       64 bond pads), both netlists in Icarus (55,214 and 135,049 cell
       instances), the physical netlist with SPEF in OpenSTA (``func`` setup
       0.053 / 1.379 / 1.919 ns and hold 0.187 / 0.130 / 0.033 ns at slow,
       typical, fast; ``bist`` and ``shift`` at slow), and the three timing
       models on the board module.
   * - Project checks on the ECO database (``make signoff``'s last step)
     - check-em PASS (worst 22.8%, a Metal1 rail, combine pass, 1.25 times);
       check-trunk PASS (all 813 segments of 28 trunk nets at twice the
       minimum width or wider); check-clock PASS (insertion 3.108 ns, skew
       0.453 ns over 4,850 sinks); check-idle-power PASS (9.1%);
       power-windows PASS (17 windows, worst drop 0.401% and worst element
       25.5% at 1.25 times, in 1,084 s; records exponent-3_ir and
       exponent-3_em); check-utilization PASS (53.66%); check-top-layer PASS
       (no signal wire or via above Metal5 in 55,698 nets, 44 ports on their
       bond pads); scan-shift-sim PASS (15 chains); reset-xcheck PASS (RTL
       and netlist); bist-netlist PASS (BIST_PASS set and BIST_RESULT clear
       for all 13 macros on the netlist, with the patched bench). The
       project checks ended ``project-checks: PASS`` at 21:38 UTC, 3 h 46 min
       after the start. The exit status of ``make signoff`` was not captured;
       its log ends without an error line.

The ``lock`` check reads ``N/A`` in both sign-off runs, because the clean
clone stands outside the project folder and finds no locked limits beside it.
``signoff lock`` in the project folder, on commit 42468d4 (the same signoff/
files as 2b53c15), printed ``LOCK PASS``.

Against release 1.0
-------------------

Every figure of the table in the README's Release 1.1 section comes from this
run and from release 1.0's run closure-7. Setup lost 0.001 ns and fast-corner
hold 0.004 ns to the ECO; the supply figures moved in the fourth digit.
