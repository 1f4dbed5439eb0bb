final: MOSI fence, second balance, route and ECO
=================================================

This run took the RTL of commit 9d4b003 and the synthesis of run ``frozen``
through placement, the clock tree and routing with the flow of commit 51f356b
on 8 threads (4 for placement and the tree), and then through the finish stage
and the ECO of commit 452abc5. It is the layout that the whole sign-off run
judges.

Placement and clock tree
------------------------

The MOSI fence took the four registers that sample MOSI and six cells before
them to the east end of the CODE to BANK0 channel::

   fenced 4 MOSI registers and 6 cells before them in x 2651.04 to 2711.04, y 1984.50 to 2014.74 um

A fence before global placement had made the placer diverge on the small region
(GPL-0304), and a 600 um fence for the whole SPI unit left 185 channel cells
with no legal place (DPL-0036). Legal placement filled 47.5% of the free area.
After the tree, with the second balance, the slow corner met setup with
placement estimates::

   cts_slow func slow: WNS 0.001 ns, TNS 0.0 ns, hold WNS 0.054 ns
   cts slow clk_core: 4831 sinks, insertion 3.777 ns, skew 0.517 ns (late 3.260 to 3.777, early 2.898 to 3.365)

Routing
-------

Global routing ended with no overflow and 397 antenna diodes. Detailed routing
reached no violation in its sixth pass (17,872, 5,496, 5,052, 118, 9, 0), and
two antenna rounds after it ended with none. The route stage's own timing
report gave the timer no SPEF and is not used (see run ``frozen``).

Sign-off before the ECO
-----------------------

A whole sign-off run on this routed database, with the tree's delay-buffer nets
renamed (they had their instances' names, which no netlist reader accepts) and
the constraints of commit 51f356b, gave these misses besides DRC and LVS:

* electrical: 780 pins over their slew limit at the slow corner (the BIST
  address bus to the burst buffers at 6.97 ns) and 322 over their capacitance
  limit, because the route stage skips repair on routed wires, and ten
  output-register clock nets that drive 16 buffers against the kit's 8,
* slack: setup -2.49 ns from ``u_mbist.bist_select[2]`` through a 605 fF net,
  and fast-corner hold -0.03 ns at three WORK1 data inputs,
* sdc: every port budget, because the constraints counted from the mean clock
  arrival while sign-off times pad ports against the clock at the pin,
* clocks: 82 clock pins of the capture unit over 150 ps of slew at the typical
  corner,
* ir: the supply feed points lay on the pads' pins and not on grid wires,
* routing: 44 signal nets above Metal5, all of them the ports' bond pads on
  TopMetal2.

Its figures, at the slow corner unless named: clock latency 3.038 ns, clock
skew 0.767 ns, hold slack 0.086 ns (fast -0.031 ns), 821,517 um2 of cells
(51.9% of the free area), 24.5 mW in the combine pass at the slow corner
(9.2 mW of it in the clock network), 4,241 mm of signal wire.

The ECO stage of commit 452abc5 answers the first four, the constraints now
count from the clock at the pad, and the feed points lie on the grid wires.
