pad-vias-2: release 1.0 to the finish stage with the pad TopVia2 fix
=====================================================================

Development run in the project's build folder, 2026-12-25: ``make eco
FLOW_THREADS=8`` with the flow of commit 520e1dc (the pad straps of commit
4474233, the route and ECO scripts of commit 33bac86), on the clock tree
database that run antenna-1 had built in the same folder from the same scripts.
Started 19:12 UTC; the route stage, the finish stage and the GDS with seal ring
and fill were done at 19:42. The first ECO pass was stopped at 20:09, for want
of time to finish the ECO, releases 1.1 to 1.3 and their sign-off in this
session. Sign-off was not run on this layout.

Route stage
-----------

``flow/pad_straps.tcl`` removed the 15 TopVia2 arrays of the north and south
supply pads and their bond pads, as before, and the 3 arrays over the east and
west VDD pads' own TopMetal2 pins (``pad_vdd_0``, ``pad_vdd_1``, ``pad_vdd_4``).
Slack with the route's estimate, ``func``: -2.519 ns setup (TNS -35.9 ns) and
-0.092 ns hold at the slow corner, +1.936 ns and -0.126 ns at the fast corner.
The slow-corner figures equal those that runs closure-3 and closure-5 recorded
for the same stage, before the ECO repairs them.

Project checks on the finish stage's GDS
----------------------------------------

Both checks read ``final/6_final.gds``, the layout before release 1.0's ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and figures
   * - check-antenna-strict (7 threads, 2,556 s)
     - FAIL, 10 markers of 5 rules: one gate inside the CODE SRAM
       (``u_core.u_code.macro``, at (2300.505, 2085.130) um), 0.9 of Metal1,
       78.9 of Metal2, 149.2 of Metal3 and 13.7 of Metal4 over its gate, so
       229.0 after Metal3 and 242.7 after Metal4 against 200, with no diode and
       no driver joined below Metal5. No other gate over 200.
   * - check-pad-drc of commit a9088d1 (6 parts, extra rules included,
       1,417 s)
     - FAIL, 148 markers of 9 rules, every one on a band's cut line: the seal
       ring's sides where the bands cross them (CntB.c, CntB.g2, Seal.m,
       Seal.n, V2.c, V3.c, V4.c, in the clipped copies ``sealring$1`` to
       ``$4``) and TopMetal1 and TopMetal2 fill cut at the bands' ends
       (TM1Fil.a, TM2Fil.a, in ``pad_windows``). The script judged cut lines
       only in the clipped copies of the top cell, and these cells' markers
       were left in other cells. No TV2 marker. Noted as before: 765 Pad.fR,
       576 Pad.kR and 4 Pad.d1R in the bond pads.
   * - check-pad-drc as committed after it: ``pad_windows.py`` lists the
       cells that stand in the bands untransformed (the bands, the clipped seal
       ring and fill cells), and markers at a cut line are told in those. Run
       by its pieces: ``pad_windows.py`` on the same GDS (a clip of the same
       size, 72,023,442 bytes; the clipping code is unchanged) and
       ``drc_markers.py`` on the first run's report
     - PASS, no marker counted. Not counted: 1,570 markers within 1 um of a
       cut line (CntB.c 48, CntB.g2 16, Seal.m 8, Seal.n 8, TM1Fil.a 898,
       TM2Fil.a 544, V2.c, V3.c and V4.c 16 each). Noted: 765 Pad.fR, 576
       Pad.kR and 4 Pad.d1R in the bond pads. No TV2 marker. A first try that
       flattened the cut cells into their band ran the decks for over 39
       minutes without ending and was stopped. The whole committed script on
       this GDS, 21:21 to 21:48 UTC (run_drc.py 1,612 s, exit status 1 for
       the noted markers): PASS, with the same counts.

``make picture``-style drawing of that GDS (``scripts/layout_picture.py``, 800
px): runs/pad-vias-2_layout.png, release 1.0 before its ECO.

For comparison, run antenna-1's route with a diode at every SRAM input gave no
marker at an SRAM gate on its finish-stage GDS, and one logic gate at 251.0 on
Metal2 (record runs/antenna-1.rst).
