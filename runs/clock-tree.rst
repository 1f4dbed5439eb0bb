clock-tree: clk_core tree below the gates
=========================================

These runs rebuilt the clock tree of run ``final`` on its legal placement, which
the later commits leave as it is, one change at a time, with ``make do-cts`` on 4 or 8 threads. Figures are
placement estimates at the slow corner from ``flow/clock_report.tcl``, over the
4,831 clk_core flip-flop and SRAM clock pins. The extracted figures of the
chosen tree are in run ``closure``.

Cause
-----

Run ``final`` reached 3.706 ns of insertion delay and 0.653 ns of skew with the
sign-off SPEF against 3.5 and 0.6 ns, and 84 capture-unit clock pins saw 534 ps
of slew at the typical corner. Its latest sinks were BANK1's and CODE's output
registers: their ``sg13g2_slgcp_1`` gate drove the long net to the root buffer
of its tree and took 0.73 ns with 0.81 ns of slew. The capture unit's
``buf_din`` registers, which stand at BUF0's data pins 640 um from the rest of
the unit, hung on a leaf buffer at the far end of that distance. The balance
put chains of ``sg13g2_buf_2`` between the pad and the gates, where they ran in
idle too and made most of the trunk's minimum-width Metal2 segments.

Fix
---

* Each gated branch takes its balance delay below its gate, between the gate and
  its tree (``flow/clock_balance.tcl``). The trunk from the pad to the gates
  carries only the tree builder's ``sg13g2_buf_16``.
* A gate whose output slew passes 0.3 ns gets an ``sg13g2_buf_16`` beside it.
* A register more than 60 um from its leaf buffer with over 0.2 ns of slew moves
  to the nearest leaf of its own branch that has room under the fanout limit of
  8, or gets a leaf buffer of its own (``flow/clock_leaves.tcl``).
* Leaves earlier than the balance target by more than 0.1 ns get delay cells
  ahead of their buffer (``flow/clock_leaf_balance.tcl``).
* The tree builder places buffers 600 um apart instead of 300 um, which gives the
  trunk one buffer a level instead of two.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ns)
     - Skew (ns)
     - Latest sinks
   * - final
     - chains on the trunk
     - 3.777
     - 0.517
     - BANK1 and CODE output registers
   * - closure-2
     - chains below the gates, gate drivers, far leaves split at 300 um
     - 3.867
     - 0.713
     - capture ``buf_din`` at BUF0
   * - closure-3
     - as closure-2, far leaf buffers fed from the nearest buffer higher up
     - 3.901
     - 0.812
     - capture ``buf_din``
   * - closure-4
     - as closure-2, far leaf buffers fed three levels up
     - 4.242
     - 1.066
     - whole branches slowed by the long upper nets
   * - clk600
     - closure-2 at 600 um
     - 3.532
     - 0.804
     - capture ``buf_din``; BIST registers earliest at 2.73 ns
   * - clk600b
     - far registers moved to the nearest leaf of their branch
     - 3.487
     - 0.758
     - three capture ``buf_din`` registers; BIST registers at 2.73 ns
   * - clk600c
     - early leaves delayed, late leaves lifted one level
     - 3.574
     - 0.721
     - BANK3 output registers, slowed by the lifted leaves
   * - clk600d
     - early leaves delayed, no lifting, far leaf buffers fed beside a nearer leaf
     - 3.385
     - 0.513
     - capture ``buf_din`` and BANK2 output registers

The tree of run clk600d went into the flow (commits 22b7d48 and later)::

   buffered 12 clock gate outputs
   moved 51 registers to nearer leaves of their branch, added 35 leaf buffers, 3 of them beside a nearer leaf
   balancing 32 clock branches to 3.002 ns
   delayed 159 early clock leaves with 174 cells to 3.002 ns
   cts slow clk_core: 4831 sinks, insertion 3.385 ns, skew 0.513 ns (late 2.872 to 3.385, early 2.547 to 3.011)

Open
----

The targets for the clock step, 3.2 ns of insertion and 0.45 ns of skew with
estimates, are missed by 0.185 and 0.063 ns. The tree takes about 0.6 ns from
the pad to its output and 1.3 ns from there to the clock gates, and the largest
gated trees (1,578 and 1,820 registers) take about 1.1 ns below their gates, so
the branch mean cannot fall much under 3.0 ns with this pad and tree builder.
The clock reaches the pad's output 0.6 ns after the clock edge, 0.3 ns of it in
the board driver's edge.
The latest sinks are registers whose leaf lies 300 to 600 um away. Lifting
those leaves up the tree (runs closure-3, closure-4 and clk600c) slowed the
upper nets of the whole branch and was dropped.

Clock pin slew and fanout (runs cts2a to cts2h)
-----------------------------------------------

Sign-off's clocks check found 49 clock pins over 150 ps at the typical corner
on run closure's ECO layout (worst 479 ps), all on leaf nets whose buffer
stood 550 to 700 um from its registers or on long trunk nets into clock gates,
and the electrical check found 15 clock nets over the fanout limit of 8 (the
roots of bist_clk, spi_sclk and the thirteen output-register trees). Each
trial below rebuilt the tree from run closure's placement (``make`` target
do-4_1_cts, 4 threads, about 4 minutes) and was read at the slow corner with
estimates (``flow/clock_report.tcl``) and, for the pin slew, at the typical
corner with estimates, which read more pins over the limit than the
extraction of run closure did (104 against 49).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ns)
     - Skew (ns)
     - Pins over 150 ps
   * - clk600d
     - the tree of run closure
     - 3.385
     - 0.513
     - 104 (worst 411 ps)
   * - cts2a
     - each leaf buffer moved to the mean of its loads
     - 3.433
     - 0.593
     - 19
   * - cts2b
     - leaf buffers moved to the median of their loads, before the far-register step
     - 3.575
     - 0.686
     - 15
   * - cts2c
     - as cts2b, nets over 8 loads split, far registers from 0.18 ns
     - 3.461
     - 0.655
     - 9
   * - cts2d
     - as cts2c, split buffers and far leaf buffers fed beside their driver
     - 3.636
     - 0.794
     - not read; capture ``buf_din`` 0.84 ns behind a long upper net
   * - cts2e
     - no leaf moves, split fed beside the driver, far gates fed by a buf_16
     - 3.511
     - 0.535
     - 10 (worst 165 ps)
   * - cts2f
     - as cts2e, the pad's first buffer at the core edge
     - 3.446
     - 0.535
     - 10 (worst 165 ps)
   * - cts2g
     - as cts2f, every register over 200 um from its leaf gets a leaf
     - 3.528
     - 0.573
     - 0
   * - cts2h
     - as cts2f, every register over 400 um from its leaf gets a leaf
     - 3.446
     - 0.535
     - 1 (152 ps)

Moving leaf buffers (cts2a, cts2b) lengthened the nets above them and raised
the latest arrivals, so it was dropped. The tree of cts2h went into the flow
(commit b9e782d)::

   moved wire10888 to the core edge at 449.2 1952.0 um
   split clock nets over the fanout limit with 17 buffers, 17 of them beside the driver
   fed 11 groups of far clock gates from a buffer beside them
   moved 1 registers to nearer leaves of their branch, added 115 leaf buffers, 14 of them beside a nearer leaf
   balancing 32 clock branches to 3.058 ns
   cts slow clk_core: 4831 sinks, insertion 3.446 ns, skew 0.535 ns (late 2.911 to 3.446, early 2.582 to 3.066)

The pad's buffer at the core edge took the pad cell's output slew from 0.54 to
0.34 ns and 0.065 ns off every arrival. The far-register leaves and the gate
feeds cost about 0.06 ns of insertion and 0.02 ns of skew against clk600d, for
103 fewer pins over the limit. The targets of 3.2 and 0.45 ns at the clock
step stay missed.
