pad-vias-1: TopVia2 in the east and west VDD pads
=================================================

2026-12-25, development build. Release 1.0's floorplan database (synthesis and
floorplan of commit 33bac86, ``2_floorplan.odb``), with the north and south pad
straps of ``flow/pad_straps.tcl`` applied as the route stage applies them, was
written to DEF and streamed to GDS with the flow's own merge step
(``do-klayout_tech do-klayout do-klayout_wrap do-gds-merged``), once with the
script of commit 33bac86 and once with that of commit 4474233. Each GDS had
its pad ring cut out (``signoff/scripts/pad_windows.py``: four bands 60 to 370
um inside the die edges) and ``run_drc.py`` ran the kit's main deck and extra
rules on the bands (``--no_density``, 3 parts each, both beside each other).
The extra rules took 1,461 s.

The fault
---------

pdngen's ring joins the east and west VDD pads on TopMetal2, and where the
join's TopMetal2 lies over the pad's TopMetal1 and TopMetal2 supply pins it puts
a TopVia2 array between them: 15 by 65 um, 33 by 7 cuts, in ``pad_vdd_0`` at
(281.5, 703.5) um, ``pad_vdd_1`` at (281.5, 2527.5) and ``pad_vdd_4`` at
(2853.5, 1311.5). The pad joins those two pins with TopVia2 of its own, and the
two sets of cuts overlap. Sign-off's ``drc`` reads no cut inside a pad, so it
passed.

.. list-table:: Markers in the pad ring bands (markers counted by
   ``signoff/scripts/drc_markers.py``)
   :header-rows: 1

   * - Script
     - TV2.a
     - TV2.b
     - Pad.fR (noted)
     - Pad.kR, Pad.d1R inside the bond pad (noted)
   * - ``flow/pad_straps.tcl`` of commit 33bac86
     - 1,092 (first at (282.55, 2532.11) um)
     - 2,000
     - 765
     - not read (the extra rules' report was not merged when it was read)
   * - ``flow/pad_straps.tcl`` of commit 4474233
     - 0
     - 0
     - 765
     - 576 and 4

The fix
-------

``flow/pad_straps.tcl`` removes every TopVia2 array that lies over a pad's own
TopMetal2 supply pin of the same net; it removed the three arrays above and no
other. The ring's strap still meets the pad's pin on TopMetal2, and the arrays
over the pads' TopMetal1 rails, which feed the east and west VSS pads, stay. The
supply feed points of sign-off's ``ir`` lie outside the pads and are unchanged.

The final GDS adds the signal routes from the pads' inner pins to the bands'
inner 50 um, the ring's other joins and the seal ring's side; check-pad-drc
reads it (README, Status).
