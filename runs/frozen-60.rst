frozen-60: the 52% core with 60 um channels
============================================

This run took the RTL of commit 9d4b003 with the constraints of commit 9def21f
through synthesis, placement and ``make grt-check`` on 8 threads, on a core of
2250.72 x 2252.88 um with 60 um channels and 20 um halos. It was the first
try at the outline that the 52% rule gives, and it failed at global routing.

Synthesis took about two minutes and placement five. The global route, with the
placer's flat adjustment of 0.3, kept 1,426 overflowing edges after ten extra
iterations, nearly all horizontal::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          840166        169228           20.14%             1 /  2 / 144
   Metal3          975259        224439           23.01%             5 /  1 / 912
   Metal4          849167         87507           10.31%             1 /  1 / 47
   Metal5          969086         81378            8.40%             4 /  0 / 323
   Total          3633678        562552           15.48%            11 /  4 / 1426
   grt func slow: WNS -0.846 ns, TNS -107.0 ns, hold WNS -0.117 ns

Of the 1,106 congested gcells in the report, the densest 50 um squares lie at
the mouth of the WORK0 to WORK1 channel (x 1900 to 2050 um, y 2350 to 2550 um,
about 400), at the mouth and inside of the BANK4 to BANK5 channel (x 800 to
1200 um, y 1450 to 1600 um, about 370) and at the mouth of the BUF0 to BUF1
channel (x 1150 to 1200 um, y 2250 to 2350 um, about 100).

Cause
-----

A channel carries the data, address and control nets of its two SRAMs out of
its mouth on the horizontal layers. WORK0 and WORK1 have separate data in and
out, about 270 nets, and each bank or burst-buffer pair about 210, since the
banks and the buffers share their data in. A 60 um channel holds 143 tracks on
each of Metal3 and Metal5, about 220 at the adjustments of the route stage.
The 80 um channels of run ``columns-4`` (about 295 tracks) routed without
overflow.

Fix
---

The channels go back to 80 um. The outline keeps its 52% because the halos
grow from 20 to 30 um, which still leaves a 20 um strip in the middle of each
channel for the wrappers' output registers, and two SRAMs whose backs meet
stand 10 um apart instead of 40. The core becomes 2271.84 x 2271.78 um (run
``frozen``). The global-route check now uses the route stage's adjustments
(``flow/route_layers.tcl``) instead of the placer's flat 0.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Core
     - Channels, halo
     - Global-route overflow
   * - ``columns-4``
     - 2350.08 um
     - 80 um, 20 um
     - 0
   * - ``frozen-60``
     - 2250.72 um
     - 60 um, 20 um
     - 1,426 (flat 0.3)
