frozen: the frozen outline with 80 um channels and 30 um halos
===============================================================

This run took the RTL of commit 9d4b003 with the flow of commit 5916031 from
synthesis through detailed routing on 8 threads, on the 2271.84 x 2271.78 um
core of the frozen outline. It was the first full route of the design, and it
found the MOSI input path that the next run (``final``) fences.

Synthesis and placement
-----------------------

Synthesis took about two minutes, placement about eight. The floorplan check
passed every item, and the legal placement filled 47.4% of the area that the
SRAMs and their halos leave::

   pass: core is square (2271.84 x 2271.78 um)
   pass: utilization 47.4% of the 1582460 um2 that SRAMs and halos leave, at most 52%

The global-route check, with the route stage's adjustments and ten extra
iterations, left 85 overflowing edges at the mouths of the BUF0 to BUF1 and
WORK0 to WORK1 channels, and the functional slow-corner slack read -0.738 ns
on placement wires (fan-out of the FFT mode register). The global route of the
route stage, with thirty iterations, converged to none.

Clock tree
----------

The tree builder moved each root gate from its place at the centre to the
middle of its branch (the engine gate to (1689.6, 2094.1) um), which it does
for every clock gate. The balance delayed 32 branches to 3.587 ns with 175
buffers, and the repair added 64 buffers and 345 hold buffers::

   cts_slow func slow: WNS -0.508 ns, TNS -1.9 ns, hold WNS 0.044 ns
   cts slow clk_core: 4831 sinks, insertion 3.778 ns, skew 0.748 ns (late 3.029 to 3.778, early 2.689 to 3.366)
   cts_fast func fast: WNS 1.296 ns, TNS 0.0 ns, hold WNS 0.051 ns

The four failing endpoints were the registers that sample MOSI (-0.508 to
-0.432 ns). The input delay counts from the falling edge, whose mean arrival
at the SPI registers is 0.84 ns later than the rising edge's, because the
clock pad's falling output is 1.02 ns against 0.28 ns rising. That leaves
1.6 ns for the MOSI pad (0.91 ns) and a path of about 1240 um to the SPI
registers in the central column, which took 0.95 ns. The chip-select recovery
checks, now timed from the rising edge, passed with 0.273 ns.

The latest sinks were the output registers of BANK0 and BANK1 (up to 3.78 ns),
which stand along 860 um of their channel, behind an ``sg13g2_slgcp_1`` gate
(0.48 ns) and two buffer levels. The earliest were FFT registers (3.03 ns),
because the repair had moved the branches after the balance.

Routing
-------

Global routing ended with no overflow, and antenna repair put in 365 diodes.
Detailed routing reached no violation in its third pass, after 17,635 and
5,784. The antenna loop after it left one net with a violation after each of
its five rounds. The route stage then printed::

   route_slow func slow: WNS 0.152 ns, TNS 0.0 ns, hold WNS -1.134 ns
   route slow clk_core: 4831 sinks, insertion 2.509 ns, skew 0.859 ns (late 1.650 to 2.509, early 1.441 to 2.219)

These figures are not the routed timing. ``flow/clock_report.tcl`` extracted
the wires into the database but gave the timer no SPEF, so it timed pin loads
alone. The script now reads the SPEF back, and sign-off extracts on its own.

Outcome
-------

The next run (``final``) moves the MOSI registers into a fence beside their
pad and balances the clock a second time after the repair.

.. list-table::
   :header-rows: 1

   * - After the tree, slow corner
     - ``frozen``
     - ``final``
   * - WNS, func
     - -0.508 ns (MOSI)
     - +0.001 ns
   * - Hold WNS
     - 0.044 ns
     - 0.054 ns
   * - Insertion
     - 3.778 ns
     - 3.777 ns
   * - Skew
     - 0.748 ns
     - 0.517 ns
