closure-3_ir: static drop of every power window, run closure-3
===============================================================

``power-windows`` (``make -f signoff/scripts.mk project-checks``, commit
9fff324) judged the final database of run closure-3 (clean checkout, ECO ending
on commit 4f5ba45) in 17 windows of the bench: passes B and D of period 1, the
combine pass, idle, and the BIST of each of the 13 macros. Each window's power
comes from a final-netlist simulation with the slow Liberty views and the
sign-off SPEF; ``analyze_power_grid`` solved VDD and VSS at 1.08 V with the
technology LEF's resistances, each net fed only at the points of
``[power.sources]`` in the sign-off configuration (method: record
power_windows). The check took 1,769 s and ended::

   power_windows: PASS, 17 windows below 2.0% drop and 60% of the LEF current limit at 1.25 times their power, in 1769 s

The drop is static and scales with the load, so the drop at 1.25 times a
window's power is 1.25 times its drop. The requirement's limit is 2% at 1.25
times the power. Sign-off's own ``ir`` check of the combine pass passed on the
same run.

The tables below were written by ``scripts/ir_record.py`` from the check's work
folder (``build/power_work/windows``) and the sign-off configuration; they are
not edited by hand.

VDD is fed at 9 points, each on the grid wire nearest its core supply pad, in um: TopMetal2 (281.00, 785.33), TopMetal2 (281.00, 2609.33), TopMetal2 (719.75, 2864.00), TopMetal2 (752.25, 2864.00), TopMetal2 (2391.75, 2864.00), TopMetal2 (2424.25, 2864.00), TopMetal2 (2869.00, 1393.33), TopMetal2 (1479.75, 286.00), TopMetal2 (1512.25, 286.00).

VSS is fed at 11 points, each on the grid wire nearest its core supply pad, in um: TopMetal2 (301.00, 1344.99), TopMetal1 (1470.65, 2847.00), TopMetal1 (1493.47, 2847.00), TopMetal1 (1516.83, 2847.00), TopMetal2 (2849.00, 736.99), TopMetal2 (2849.00, 2408.99), TopMetal1 (712.65, 303.00), TopMetal1 (736.47, 303.00), TopMetal1 (757.83, 303.00), TopMetal1 (2401.88, 303.00), TopMetal1 (2427.63, 303.00).

.. list-table:: VDD: static drop by window, limit 2% at 1.25 times the power
   :header-rows: 1

   * - Window
     - Power
     - SRAMs
     - Drop at 1x
     - Drop at 1.25x
     - Worst node (um)
   * - pass_b
     - 32.61 mW
     - 10.54 mW
     - 3.495 mV (0.324%)
     - 0.405%
     - fanout4996 (1647.8, 2180.9)
   * - pass_d
     - 32.50 mW
     - 10.53 mW
     - 3.469 mV (0.321%)
     - 0.401%
     - fanout4996 (1647.8, 2180.9)
   * - combine
     - 24.43 mW
     - 0.06 mW
     - 3.120 mV (0.289%)
     - 0.361%
     - FILLER_181_2443 (1613.8, 1122.7)
   * - bist_bank1
     - 20.46 mW
     - 15.19 mW
     - 2.439 mV (0.226%)
     - 0.283%
     - max_length10885 (2253.4, 1569.2)
   * - bist_bank0
     - 20.45 mW
     - 15.19 mW
     - 2.348 mV (0.217%)
     - 0.271%
     - u_core.u_bank0.macro (2318.4, 1926.2)
   * - bist_bank2
     - 20.36 mW
     - 15.19 mW
     - 2.102 mV (0.195%)
     - 0.244%
     - u_core.u_bank2.macro (2318.4, 883.1)
   * - bist_buf0
     - 20.30 mW
     - 15.19 mW
     - 1.869 mV (0.173%)
     - 0.216%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank7
     - 20.30 mW
     - 15.19 mW
     - 1.925 mV (0.178%)
     - 0.222%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank3
     - 20.28 mW
     - 15.19 mW
     - 1.900 mV (0.176%)
     - 0.220%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank5
     - 20.27 mW
     - 15.19 mW
     - 2.559 mV (0.237%)
     - 0.296%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank6
     - 20.27 mW
     - 15.19 mW
     - 2.150 mV (0.199%)
     - 0.249%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank4
     - 20.27 mW
     - 15.19 mW
     - 2.527 mV (0.234%)
     - 0.293%
     - load_slew7571 (837.1, 1575.8)
   * - bist_buf1
     - 20.25 mW
     - 15.19 mW
     - 2.115 mV (0.196%)
     - 0.245%
     - load_slew7571 (837.1, 1575.8)
   * - bist_code
     - 19.18 mW
     - 13.89 mW
     - 2.163 mV (0.200%)
     - 0.250%
     - FILLER_388_2915 (1838.9, 1908.9)
   * - bist_work0
     - 18.98 mW
     - 13.89 mW
     - 1.750 mV (0.162%)
     - 0.203%
     - load_slew7571 (837.1, 1575.8)
   * - bist_work1
     - 18.96 mW
     - 13.89 mW
     - 1.918 mV (0.178%)
     - 0.222%
     - FILLER_415_2830 (1797.8, 2007.2)
   * - idle
     - 2.30 mW
     - 0.06 mW
     - 0.740 mV (0.069%)
     - 0.086%
     - FILLER_415_2830 (1797.8, 2007.2)

.. list-table:: VSS: static drop by window, limit 2% at 1.25 times the power
   :header-rows: 1

   * - Window
     - Power
     - SRAMs
     - Drop at 1x
     - Drop at 1.25x
     - Worst node (um)
   * - pass_b
     - 32.61 mW
     - 10.54 mW
     - 3.056 mV (0.283%)
     - 0.354%
     - FILLER_437_2433 (1607.5, 2094.1)
   * - pass_d
     - 32.50 mW
     - 10.53 mW
     - 3.041 mV (0.282%)
     - 0.352%
     - FILLER_437_2433 (1607.5, 2094.1)
   * - combine
     - 24.43 mW
     - 0.06 mW
     - 2.285 mV (0.212%)
     - 0.265%
     - FILLER_179_2441 (1611.8, 1118.9)
   * - bist_bank1
     - 20.46 mW
     - 15.19 mW
     - 1.953 mV (0.181%)
     - 0.226%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank0
     - 20.45 mW
     - 15.19 mW
     - 1.883 mV (0.174%)
     - 0.217%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank2
     - 20.36 mW
     - 15.19 mW
     - 1.468 mV (0.136%)
     - 0.170%
     - max_length10885 (2253.4, 1572.1)
   * - bist_buf0
     - 20.30 mW
     - 15.19 mW
     - 1.474 mV (0.136%)
     - 0.170%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_bank7
     - 20.30 mW
     - 15.19 mW
     - 1.331 mV (0.123%)
     - 0.154%
     - clkbuf_regs_0_clk_core (1661.5, 1640.1)
   * - bist_bank3
     - 20.28 mW
     - 15.19 mW
     - 1.322 mV (0.122%)
     - 0.152%
     - clkbuf_regs_0_clk_core (1661.5, 1640.1)
   * - bist_bank5
     - 20.27 mW
     - 15.19 mW
     - 1.663 mV (0.154%)
     - 0.193%
     - clock_delay11718 (826.7, 1572.2)
   * - bist_bank6
     - 20.27 mW
     - 15.19 mW
     - 1.442 mV (0.134%)
     - 0.168%
     - clkbuf_regs_0_clk_core (1661.5, 1640.1)
   * - bist_bank4
     - 20.27 mW
     - 15.19 mW
     - 1.781 mV (0.165%)
     - 0.206%
     - FILLER_301_1360 (1092.5, 1580.0)
   * - bist_buf1
     - 20.25 mW
     - 15.19 mW
     - 1.638 mV (0.152%)
     - 0.190%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_code
     - 19.18 mW
     - 13.89 mW
     - 1.778 mV (0.165%)
     - 0.206%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_work0
     - 18.98 mW
     - 13.89 mW
     - 1.406 mV (0.130%)
     - 0.163%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_work1
     - 18.96 mW
     - 13.89 mW
     - 1.539 mV (0.142%)
     - 0.177%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - idle
     - 2.30 mW
     - 0.06 mW
     - 0.632 mV (0.059%)
     - 0.074%
     - FILLER_390_2925 (1844.2, 1912.7)


Worst: VDD in pass B, 3.495 mV at the window's power and 0.405% at 1.25 times,
against 2%. Not analysed: the dynamic drop, peaks inside a window, and the I/O
supplies, whose pads' own current sign-off leaves out.
