closure-7_idle: idle standard-cell power of run closure-7
=========================================================

``check-idle-power``, as part of ``make signoff``'s project checks
(``make -f signoff/scripts.mk project-checks FLOW_VARIANT=final_eco``, commit
9d16bf1), read the final netlist and database of run closure-7 (clean
checkout; ECO and trunk widening of the same commit) and the slow-corner SPEF of its sign-off
run, in 168 s. The method is that of the record idle_power: a simulation of
``test=workload`` on the final netlist without cell delays counts the toggles
of every pin in the bench's own windows, and ``idle_power.tcl`` reads them
with the slow Liberty views.

The windows, from the bench's FIGUREs: the combine pass from 19,736,486 to
21,277,056 ns (1.54 ms) and idle from 21,324,551 to 21,344,551 ns (20 us), with
no SPI traffic. ``clk_core`` from its pad reaches 27 trunk buffers, 31 clock
gates, and 110 free registers with their 56 branch buffers; 134,524 other
standard cells. 175,114 of 176,371 pins have activity; the rest are antenna
diodes, bond pads and the tree builder's dummy loads.

.. list-table:: Standard-cell power in mW, slow corner, run closure-7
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
     - 22.351
     - 0.055
     - 24.329
     - 0.061
     - 0.032
   * - idle
     - 0.659
     - 0.037
     - 1.231
     - 0.233
     - 0.056
     - 2.216
     - 0.060
     - 0.023

::

   idle_power: idle 2.216 mW against combine 24.329 mW, 9.1% with a limit of 15%
   idle_power: PASS, idle standard-cell power is 9.1% of the combine pass

The ratio is 9.1% against the requirement's 15%, with the same figures as run
closure-6, and as in run closure-5 (2.224 against 24.340 mW). At idle, 85% of the standard-cell power is the clock of the
trunk and of the free registers, which runs on between fixes; the gated logic
draws 0.23 mW.

Not checked: glitch power (no cell delays), an idle window with SPI polling,
and the SRAM and pad powers, which come from the kit's Liberty views and are
shown beside the standard cells, not judged. The check's failure on a bad input
(root gates tied open, 80.4%) is in the record idle_power.
