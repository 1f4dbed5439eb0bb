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

ECO
---

The ECO stage ran in two sessions of one corner each, in about 45 minutes on 8
threads. Four attempts before it were stopped or failed, and each changed the
stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Change
   * - incremental routing after hold repair at both corners
     - ``global_route -end_incremental`` had not finished after 22 minutes
     - route the whole design again
   * - balance on extracted wires, hold at the slow corner
     - Yosys refused the netlist: a delay buffer and its net shared a name
       (``clock_delay10886``); 591 hold buffers; global routing did not
       converge in four rounds of 30 iterations
     - rename such nets, give the balance's nets their own names, leave hold
       to the fast session
   * - same, hold at the fast corner only
     - 633 and then 1,005 hold buffers; 2,652 endpoints under the margin
     - the timer had no wire parasitics: ``extract_parasitics`` fills the
       database, and the timer needs them back through a SPEF
   * - with the SPEF read back
     - hold WNS +0.009 ns at the fast corner, 5 hold buffers
     - kept; the balance on extracted wires left out for lack of time

The kept run renamed 223 nets, added 5 hold buffers at the fast corner, split
the ten output-register clock nets that drove 16 buffers with 20
``sg13g2_buf_16``, and repaired 144 slew, 22 fanout and 182 capacitance
violations with 187 buffers and 58 resizes::

   eco_hold_before fast fast: WNS 1.896 ns, TNS 0.0 ns, hold WNS 0.009 ns
   eco_before slow slow: WNS -1.406 ns, TNS -6.2 ns, hold WNS -0.180 ns
   eco_after slow slow: WNS -2.517 ns, TNS -15.8 ns, hold WNS -0.362 ns

Global routing of the whole design converged with no overflow, detailed routing
ended clean in its sixth pass (18,316, 5,667, 5,524, 148, 3, 0), and three
antenna rounds left one net (29, 7, 2, 1). The slack after the ECO is worse than
before it: the repair buffered the long BIST address bus on its old routes, and
the new route of the whole design lengthened it (``u_mbist.bist_addr[0]`` to
BUF1, -2.52 ns). The ECO has to repair after its own reroute, or keep the
routes it did not touch.

Whole sign-off run
------------------

``signoff run signoff/acq_chip.toml -j 10 --record`` judged the ECO's layout in
the func, bist and shift modes at the slow, typical and fast corners in 48
minutes and wrote runs/signoff.csv. Its verdict::

   SIGNOFF FAIL acq_chip (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, bench, coverage, mutants, gatesim (14 runs on both netlists),
size, equivalence, the RTL match, structure, crossings, placement, macros,
grid, parasitics, corners, constrained, exceptions, sdc, power, IR, LVS and the
goals passed. Each failing item now stands in signoff/pending with its figure
and cause; the main ones:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -3.879 ns (206 endpoints), hold -0.313 ns slow, -0.178 ns fast
     - BIST address bus rerouted longer after its repair; capture clock slew
   * - electrical
     - 625 slew and 279 capacitance pins over at the slow corner
     - the same long routes
   * - clocks
     - 534 ps clock-pin slew in the capture unit (84 pins)
     - a weak leaf of the capture branch
   * - routing, drc
     - 46,097 minimum-area markers on Metal2 to Metal4
     - the ECO wrote its database after extraction
   * - drc
     - fill density and coverage; 6 supply-pad straps without slits
     - fill script and pad straps
   * - antenna
     - 1 net, ratio 247 against 200
     - three repair rounds were not enough
   * - routing
     - 44 port pins on TopMetal2
     - the bond pads; a 'tool:' row

Figures: 24.53 mW in the combine pass at the slow corner (9.23 mW in the clock
network), IR drop 0.30% (3.29 mV) on VDD and 0.20% on VSS, clock latency
3.060 ns and skew 0.796 ns as sign-off measures them (the mean arrival and the
spread of registers on port paths), 825,539 um2 of cells, 4,277 mm of signal
wire with no wire on TopMetal1 or TopMetal2. The project checks on the same
layout: ``check-em`` PASS (worst 22.8% of the limit), ``check-utilization``
PASS (52.17%), ``scan-shift-sim`` PASS, ``reset-xcheck`` PASS, ``bist-netlist``
PASS, ``check-clock`` FAIL (3.706 ns, 0.653 ns), ``check-trunk`` FAIL (547
Metal2 stubs), ``check-idle-power`` FAIL (the bench does not build).

With those rows in signoff/pending, the same run repeated on the same layout
(``--out build/signoff/acq_chip_open``, 51 minutes) ended::

   SIGNOFF OPEN acq_chip (not signed off): 24 passed; open: routing, antenna, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

and its figures matched runs/signoff.csv (``record``, 23 of 23).
