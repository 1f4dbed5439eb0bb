closure-3_idle: idle standard-cell power of run closure-3
=========================================================

``make -f signoff/scripts.mk check-idle-power FLOW_VARIANT=final_eco`` read the
final netlist and database of run closure-3 (clean checkout, ECO ending on
commit 4f5ba45; the check on commit 9fff324) and the slow-corner SPEF of its
sign-off run, in 338 s. The method is that of the record idle_power: a
simulation of ``test=workload`` on the final netlist without cell delays
counts the toggles of every pin in the bench's own windows, and
``idle_power.tcl`` reads them with the slow Liberty views.

The windows, from the bench's FIGUREs: the combine pass from 19,736,486 to
21,277,056 ns (1.54 ms) and idle from 21,324,551 to 21,344,551 ns (20 us), with
no SPI traffic. ``clk_core`` from its pad reaches 27 trunk buffers, 31 clock
gates, and 110 free registers with their 56 branch buffers; 134,107 other
standard cells. 175,136 of 176,391 pins have activity; the rest are antenna
diodes, bond pads and the tree builder's dummy loads.

.. list-table:: Standard-cell power in mW, slow corner, run closure-3
   :header-rows: 1

   * - Window
     - Trunk
     - Clock gates
     - Free registers and their buffers
     - Rest
     - Leakage
     - Standard cells
     - SRAMs
     - Pads
   * - combine
     - 0.659
     - 0.039
     - 1.224
     - 22.360
     - 0.056
     - 24.338
     - 0.061
     - 0.033
   * - idle
     - 0.659
     - 0.037
     - 1.231
     - 0.234
     - 0.057
     - 2.218
     - 0.060
     - 0.024

::

   idle_power: idle 2.218 mW against combine 24.338 mW, 9.1% with a limit of 15%
   idle_power: PASS, idle standard-cell power is 9.1% of the combine pass

The ratio is 9.1% against the requirement's 15%. At idle, 87% of the
standard-cell power is the clock of the trunk and of the free registers, which
runs on between fixes; the gated logic draws 0.23 mW.

Not checked: glitch power (no cell delays), an idle window with SPI polling,
and the SRAM and pad powers, which come from the kit's Liberty views and are
shown beside the standard cells, not judged. The check's failure on a bad input
(root gates tied open, 80.4%) is in the record idle_power.
