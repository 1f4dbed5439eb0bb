antenna-1: a diode at every SRAM input (stopped)
================================================

Development run in the project's build folder, on a machine whose build cache was
empty: synthesis, floorplan, placement and the clock tree of release 1.0 as commit
33bac86 builds them, then the route stage and release 1.0's ECO with the flow of
commits 4474233, 00c37a9 and bf39a4f. 2026-12-25, 16:08 to 19:11 UTC, 8 threads.

What the run tried
------------------

By a stricter count than the kit's antenna deck (a diode or driver counted only
from the metal that joins it, the SRAMs' own wiring included), the release 1.3
GDS of commit 33bac86 has a gate inside the CODE SRAM on
``u_core.u_code.macro/A_ADDR[6]`` at 245 against 200 on Metal4. That figure was
not measured here: no layout of that commit was on this machine. Sign-off's
``antenna`` check runs ``check_antennas``, which sees only the routed wire. The
run put one ``sg13g2_antennanp`` on the net of each SRAM input before global
routing (``flow/macro_diodes.tcl``), under its pin on one of the first four rows
outside the 30 um halo, then ``detailed_placement``.

What it gave
------------

* Diodes: 3,712 at the 13 SRAMs. Legalization moved cells 1.0 um on average
  and up to 142.9 um; most diodes sat 30 to 40 um from their pin (the halo), 271
  more than 80 um away and the farthest 172.4 um, where the rows under the pins
  were full. About 20,200 um2 of cells, which would take the utilization from
  53.99% (run repairs-3) to about 55.3%, above the 54% of check-utilization.
* The route stage completed. Slack with the route's estimate, slow corner:
  -3.584 ns (``bist_select[2]`` to ``u_work0.read_pending``), then the BIST
  address nets into BUF0 and BUF1 at -2.1 ns, each now with a diode at every
  SRAM it reaches.
* check-antenna-strict on that route's GDS, before the ECO (2,938 s on 4
  threads): no marker at an SRAM input. One logic gate,
  ``_123011_``/``_123489_`` (``sg13g2_a22oi_1`` near (1872.3, 1521.7) um), at
  251.0 on Metal2: 249.6 of Metal2 over its gate before its driver joins at
  Metal3, which check_antennas and the kit's deck count as joined.
* Release 1.0's first ECO pass stopped with DPL-0036: 188 of its new cells
  (SRAM input buffers ``eco_load``, long-net drivers ``eco_drive``, hold and
  wire buffers) found no site within 500 sites by 100 rows of where the repair
  put them, since the diodes had taken the free rows in the SRAM channels and
  every other cell was locked. With the diodes free to move (commit 00c37a9),
  198 cells found no site, 141 of them diodes.
* With commit bf39a4f the pass drove 1,283 slow SRAM inputs from a buffer
  beside the pin, removed the 1,282 diodes that this left on their old nets,
  and legalized; 53 cells still found no site, and a second legalization with
  a reach of 800 by 400 um placed them, the farthest 513 um away. Slack after
  the repair, on placement estimates: +0.150 ns setup, +0.081 ns hold. The pass
  then rerouted 1,751 touched nets (4,057 in the global route), and its
  detailed route went from 6,092 violations after the first iteration to 3,245
  after the ninth, about 3% an iteration. The run was stopped there.

For comparison, run pad-vias-2 (the same build without the diodes) reached
the same first ECO pass with -2.519 ns at the route stage, drove 429 slow SRAM
inputs from a buffer beside the pin, legalized with the default reach (the
farthest cell 370.4 um away), rerouted 369 touched nets (1,892 in the global
route), and its detailed route reached 0 violations at the seventh iteration.

Diagnosis
---------

The SRAM channels (20 um of rows between two halos) were already nearly full
of the SRAM inputs' drivers and hold cells. The diodes took about a fifth of
each channel, and their extra load and wire made more SRAM inputs slow, so the
ECO added a buffer beside 1,283 pins, whose sites were then taken. Cells moved
hundreds of microns and the channels' routing did not converge.

What followed
-------------

Commit 520e1dc took the diodes and the ECO changes out again; the flow is back
to commit 33bac86's route and ECO scripts, with the pad ring's TopVia2 fix of
commit 4474233 kept. The antenna faults on nets into the SRAMs stay open
(README, Status). A placement of diodes that leaves the channels routable
(rows for them inside the halo beside the pins, or diodes only where no driver
stands beside the pin, after the ECO's repair) was not tried.
