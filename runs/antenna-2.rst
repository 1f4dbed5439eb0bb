antenna-2: release build with the SRAM antenna model
====================================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=6`` from an empty build folder
at commit d5c9096 (the SRAM LEF copies of commit 114a53b), started
2026-12-25 23:35 UTC: release 1.0's flow with its repair passes and trunk
widening, the ECOs of releases 1.1, 1.2 and 1.3, sign-off of
``acq_chip_repairs`` (``--record``) and the project checks with
``SPARE_FLOPS=24``, ``REVISION_VALUE=0x0103`` and ``RELEASE_CHECKS="check-spares
check-revision"``. The flow read each SRAM from a run-time copy of its LEF in
which each input's gate area is scaled by (200 - its own ratio) / 200
(``flow/sram_antenna_lef.py``: 285 gate areas scaled in each SRAM LEF, largest
own ratio 70.25).

Databases on the way
--------------------

The final databases were written at 00:13 UTC (route stage), 01:41 (release
1.0), 02:14 (1.1), 02:42 (1.2) and 03:17 (1.3), and release 1.3's GDS at
03:23.

Antenna repair in the flow, as the logs give it:

* Global route: 284 violations, then 237 and 25 diodes over three rounds, 0
  left.
* Detailed route: 40 violations, 72 diodes, then 1 violation and 1 diode, 0
  left. Slack with the route's estimate, ``func``: -2.954 ns setup (TNS -36.8
  ns) and -0.091 ns hold at the slow corner, +1.950 ns and -0.155 ns at the
  fast corner, before release 1.0's ECO repairs them.
* Release 1.0's first ECO pass: 132 violations, then 459, 70, 11 and 1
  diodes, 0 left; its second pass 14 violations, 20 and 1 diodes, 0 left.
* Release 1.3's ECO: 3 violations, 4 diodes, 0 left; then the ECO routed 10
  open clock nets again, with no antenna check after it.

check-antenna-strict on the route stage's GDS
---------------------------------------------

``signoff/scripts/antenna_strict.sh`` on a copy of ``final/6_final.gds``
(release 1.0 before its ECO, the stage at which run pad-vias-2 had a gate
inside the CODE SRAM at 242.7 after Metal4), 6 threads, own work folder,
00:19 to 01:04 UTC (KLayout 2,698 s): PASS, no marker counted. Not counted: 2
markers each of Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1 and
Ant.b_TopMetal2 at 200.05, the two gates of one input of ``_123449_``
(``sg13g2_a22oi_1``, a logic cell at (1390.7, 2424.0) um) with 0.7 of
Metal1, 11.0 of Metal2, 100.3 of Metal3 and 88.0 of Metal4 over its gate.
No SRAM gate and no other gate over 200.

Sign-off of release 1.3
-----------------------

``signoff run signoff/acq_chip_repairs.toml -j 6 --record`` in ``make
signoff``, 03:24 to 04:13 UTC: ``SIGNOFF FAIL acq_chip_repairs (not signed off):
27 passed; failed: antenna, electrical; open: routing; not applicable: rebuilt,
levels, faults, record``.

* ``antenna`` FAIL: ``clknet_2_3_0_core_clk_core`` on Metal3 at
  ``clock_gate_feed10913/A`` (``sg13g2_buf_16``), 223.22 against 200. The same
  net stands at 223.22 in release 1.2's final database of this run
  (``check_antennas``), and releases 1.0 and 1.1's final databases have no
  violation. Cause, read in the ECO logs: release 1.2's and 1.3's ECO scripts
  run their antenna rounds and then route open clock nets again (11 and 10
  nets, this net among them), with no antenna check after that route.
  ``check_antennas`` on release 1.3's ``6_1_repairs.odb`` (before trunk
  widening) gives the same net at 223.22.
* ``electrical`` FAIL on one pin in three modes: ``u_core.u_buf0.macro/A_DOUT[51]``
  drives 69.27 fF at the slow corner against 64. The net has no buffer: the
  SRAM output pin and the D input of ``u_core.u_buf0.dout[51]`` 246 um away,
  257 um of wire. Release 1.3's ECO log prints it among its max capacitance
  violations (-0.01 pF); release 1.0's first ECO pass printed the same pin of
  ``u_bank6``, ``u_bank3`` and ``u_buf1``. Not investigated further here.
* ``routing`` OPEN on the ``top_layer`` tool row alone (the 44 bond-pad
  ports), 5 of 6 items, as before.
* Figures: setup +0.133 ns and hold +0.066 ns (the record's worst), power
  24.29 mW, wire length 4,159,300 um, cell area 853,722 um2, 318 ECO cells
  changed; drc 3 of 3, lvs 25 of 25, gatesim 24 of 24, mutants 2 of 2, ir 2 of
  2. ``--record`` renewed the ``acq_chip_repairs`` rows of runs/signoff.csv.

The fixed ECO script, run on this run's release 1.2 database
------------------------------------------------------------

Commit cf04523 makes release 1.3's ECO repeat its antenna rounds after each
route of open clock nets. ``flow/eco_repairs.tcl`` of that commit, run alone
with the same environment as in ``make`` on this run's release 1.2 database
(own output folder, 8 threads, 03:29 to 03:50 UTC): 3 violations, 4 diodes, 0
left; 10 open clock nets routed again; then 1 violation
(``clknet_2_3_0_core_clk_core``), 1 diode, 0 left, and no clock net open.
``check_antennas`` on its ``6_1_repairs.odb``: 0 net violations. Slack with
the extracted wires, slow corner: setup +0.057 ns, hold +0.020 ns. The trunk
widening, fill and GDS steps, sign-off and the project checks were not run on
this database.

Project checks on release 1.3
-----------------------------

All on release 1.3's final database and GDS, in ``make signoff`` from 04:14
UTC, after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-antenna-strict (4 threads, beside the others)
     - FAIL, 60 markers of 5 rules counted (KLayout 3,388 s): 12 gate shapes
       of ``clock_gate_feed10913`` (``sg13g2_buf_16``, input on
       ``clknet_2_3_0_core_clk_core``) at 223.48 from Metal3 on, over the 220
       that may stand: the net that sign-off's ``antenna`` fails. Not counted
       (200 to 220): the logic gate of the route stage at 200.05 and two more
       logic gates at 201.32 and 202.22. No SRAM gate over 200.
   * - check-pad-drc (beside the others)
     - PASS, no marker counted and no TV2 marker. Not counted, as the check
       is written: 1,570 markers within 1 um of a band's cut line (the same
       counts by rule as run pad-vias-2's); noted: 765 Pad.fR, 576 Pad.kR and
       4 Pad.d1R in the bond pads.
   * - check-em
     - PASS, worst Metal1 element 25.6% of the LEF limit at 1.25 times the
       run's power
   * - check-trunk
     - FAIL, 1 of 883 trunk segments under twice the minimum width:
       ``clknet_leaf_12_core_clk_core`` on Metal2, 0.200 um wide and 2.12 um
       long at (2638.94, 2005.82) um, needs 0.400 um. Trunk widening in
       release 1.3's ECO kept that path at its routed width where one router
       marker stayed after its repair steps. Release 1.3's ECO had routed this
       net again, as open at ``ANTENNA_902/A``, a diode on it.
   * - check-clock
     - PASS, insertion 3.090 ns and skew 0.438 ns over 4,857 sinks
   * - check-idle-power
     - PASS, 9.2% of the combine pass (309 s)
   * - power-windows
     - PASS, 17 windows; worst drop VDD in pass B, 3.471 mV, 0.402% at 1.25
       times; worst supply element 25.6% of the LEF limit (Metal1); 1,501 s
   * - check-utilization
     - PASS, 53.95% on a square core of 2271.84 um (ceiling 54.0%), 56,318
       cells, 853,722 um2
   * - check-top-layer
     - PASS, no signal wire or via above Metal5 in 55,792 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS, 15 chains shift on their own clocks
   * - reset-xcheck
     - PASS on the RTL and the netlist
   * - bist-netlist, check-spares, check-revision
     - not finished when this record was written (``make signoff`` still
       running at 05:13 UTC); ``make signoff`` ends with a failure in any case

``scripts/layout_picture.py`` on release 1.3's GDS of this run (800 px):
runs/antenna-2_layout.png.

Not run or not checked
----------------------

* No layout with commit cf04523's ECO script was built to its GDS, and
  neither sign-off nor check-antenna-strict was run on one.
* The ``--release`` run, the hand-off views and the pad list were not made
  from this run.
* The max capacitance at ``u_core.u_buf0.macro/A_DOUT[51]`` was not repaired.
* Releases 1.0 to 1.2's ECO scripts keep their order (antenna rounds, then
  open clock nets); release 1.2's final database of this run has the one
  violation above. Sign-off was not run on releases 1.0 to 1.2.
