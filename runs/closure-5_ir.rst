closure-5_ir: static drop of every power window, run closure-5
===============================================================

``power-windows``, as part of ``make signoff``'s project checks
(``make -f signoff/scripts.mk project-checks FLOW_VARIANT=final_eco``, commit
e819392), judged the final database of run closure-5 (clean checkout, ECO
ending on commit 620fdb7) in 17 windows of the bench: passes B and D of period
1, the combine pass, idle, and the BIST of each of the 13 macros. Each window's
power comes from a final-netlist simulation with the slow Liberty views and the
sign-off SPEF; ``analyze_power_grid`` solved VDD and VSS at 1.08 V with the
technology LEF's resistances, each net fed only at the points of
``[power.sources]`` in the sign-off configuration (method: record
power_windows). The check took 1,482 s and ended::

   power_windows: PASS, 17 windows below 2.0% drop and 60% of the LEF current limit at 1.25 times their power, in 1482 s

The drop is static and scales with the load, so the drop at 1.25 times a
window's power is 1.25 times its drop. The requirement's limit is 2% at 1.25
times the power. Sign-off's own ``ir`` check of the combine pass passed on the
same run (VDD 0.289%, 3.12 mV; VSS 0.212%, 2.29 mV).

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
     - 32.63 mW
     - 10.54 mW
     - 3.515 mV (0.325%)
     - 0.406%
     - fanout4996 (1647.8, 2180.9)
   * - pass_d
     - 32.52 mW
     - 10.53 mW
     - 3.486 mV (0.323%)
     - 0.404%
     - fanout4996 (1647.8, 2180.9)
   * - combine
     - 24.43 mW
     - 0.06 mW
     - 3.132 mV (0.290%)
     - 0.362%
     - FILLER_181_2443 (1613.8, 1122.7)
   * - bist_bank1
     - 20.54 mW
     - 15.19 mW
     - 2.475 mV (0.229%)
     - 0.286%
     - max_length10885 (2253.4, 1569.2)
   * - bist_bank0
     - 20.54 mW
     - 15.19 mW
     - 2.354 mV (0.218%)
     - 0.273%
     - u_core.u_bank0.macro (2318.4, 1926.2)
   * - bist_bank2
     - 20.41 mW
     - 15.19 mW
     - 2.101 mV (0.195%)
     - 0.244%
     - u_core.u_bank2.macro (2318.4, 883.1)
   * - bist_buf0
     - 20.39 mW
     - 15.19 mW
     - 1.910 mV (0.177%)
     - 0.221%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank7
     - 20.38 mW
     - 15.19 mW
     - 1.966 mV (0.182%)
     - 0.227%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank3
     - 20.36 mW
     - 15.19 mW
     - 1.941 mV (0.180%)
     - 0.225%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank5
     - 20.36 mW
     - 15.19 mW
     - 2.591 mV (0.240%)
     - 0.300%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank6
     - 20.36 mW
     - 15.19 mW
     - 2.191 mV (0.203%)
     - 0.254%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank4
     - 20.36 mW
     - 15.19 mW
     - 2.559 mV (0.237%)
     - 0.296%
     - load_slew7571 (837.1, 1575.8)
   * - bist_buf1
     - 20.34 mW
     - 15.19 mW
     - 2.156 mV (0.200%)
     - 0.250%
     - load_slew7571 (837.1, 1575.8)
   * - bist_code
     - 19.27 mW
     - 13.89 mW
     - 2.166 mV (0.201%)
     - 0.251%
     - FILLER_388_2915 (1838.9, 1908.9)
   * - bist_work0
     - 19.06 mW
     - 13.89 mW
     - 1.791 mV (0.166%)
     - 0.208%
     - load_slew7571 (837.1, 1575.8)
   * - bist_work1
     - 19.05 mW
     - 13.89 mW
     - 1.918 mV (0.178%)
     - 0.222%
     - FILLER_415_2830 (1797.8, 2007.2)
   * - idle
     - 2.31 mW
     - 0.06 mW
     - 0.734 mV (0.068%)
     - 0.085%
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
     - 32.63 mW
     - 10.54 mW
     - 3.055 mV (0.283%)
     - 0.354%
     - FILLER_437_2433 (1607.5, 2094.1)
   * - pass_d
     - 32.52 mW
     - 10.53 mW
     - 3.041 mV (0.282%)
     - 0.352%
     - FILLER_437_2433 (1607.5, 2094.1)
   * - combine
     - 24.43 mW
     - 0.06 mW
     - 2.296 mV (0.213%)
     - 0.266%
     - FILLER_179_2441 (1611.8, 1118.9)
   * - bist_bank1
     - 20.54 mW
     - 15.19 mW
     - 1.971 mV (0.182%)
     - 0.227%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank0
     - 20.54 mW
     - 15.19 mW
     - 1.909 mV (0.177%)
     - 0.221%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank2
     - 20.41 mW
     - 15.19 mW
     - 1.496 mV (0.139%)
     - 0.174%
     - max_length10885 (2253.4, 1572.1)
   * - bist_buf0
     - 20.39 mW
     - 15.19 mW
     - 1.474 mV (0.136%)
     - 0.170%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_bank7
     - 20.38 mW
     - 15.19 mW
     - 1.336 mV (0.124%)
     - 0.155%
     - clkbuf_regs_0_clk_core (1661.5, 1640.1)
   * - bist_bank3
     - 20.36 mW
     - 15.19 mW
     - 1.329 mV (0.123%)
     - 0.154%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank5
     - 20.36 mW
     - 15.19 mW
     - 1.714 mV (0.159%)
     - 0.199%
     - clock_delay11155 (831.5, 1572.2)
   * - bist_bank6
     - 20.36 mW
     - 15.19 mW
     - 1.447 mV (0.134%)
     - 0.168%
     - clkbuf_regs_0_clk_core (1661.5, 1640.1)
   * - bist_bank4
     - 20.36 mW
     - 15.19 mW
     - 1.788 mV (0.166%)
     - 0.208%
     - FILLER_301_1360 (1092.5, 1580.0)
   * - bist_buf1
     - 20.34 mW
     - 15.19 mW
     - 1.638 mV (0.152%)
     - 0.190%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_code
     - 19.27 mW
     - 13.89 mW
     - 1.780 mV (0.165%)
     - 0.206%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_work0
     - 19.06 mW
     - 13.89 mW
     - 1.405 mV (0.130%)
     - 0.163%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_work1
     - 19.05 mW
     - 13.89 mW
     - 1.539 mV (0.142%)
     - 0.177%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - idle
     - 2.31 mW
     - 0.06 mW
     - 0.627 mV (0.058%)
     - 0.073%
     - FILLER_390_2925 (1844.2, 1912.7)


Worst: VDD in pass B, 3.515 mV at the window's power and 0.407% at 1.25 times,
against 2% (closure-3: 3.495 mV, 0.405%). Not analysed: the dynamic drop, peaks
inside a window, and the I/O supplies, whose pads' own current sign-off leaves
out.
