spare-3_ir: static drop of every power window, run spare-3
===========================================================

``power-windows`` judged the final database of run spare-3 (release 1.1's
database with the spare cell ECO) in 17 windows of the release 1.2 bench:
passes B and D of period 1, the combine pass, idle, and the BIST of each of
the 13 macros. It ran on its own after sign-off's parasitics were written
(``make -f signoff/scripts.mk power-windows CHECK_RESULTS=.../spare_cells_eco
SIGNOFF_RUN=build/signoff/acq_chip_spare DESIGN_JSON=eco/spare_cells/design.json``).
The method is that of record closure-7_ir. The check took 1088 s and ended::

   power_windows: PASS, 17 windows below 2.0% drop and 60% of the LEF current limit at 1.25 times their power, in 1088 s

The drop is static and scales with the load, so the drop at 1.25 times a
window's power is 1.25 times its drop. The requirement's limit is 2% at 1.25
times the power.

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
     - 32.54 mW
     - 10.54 mW
     - 3.468 mV (0.321%)
     - 0.401%
     - FILLER_388_2915 (1838.9, 1908.9)
   * - pass_d
     - 32.44 mW
     - 10.53 mW
     - 3.415 mV (0.316%)
     - 0.395%
     - FILLER_415_2830 (1797.8, 2007.2)
   * - combine
     - 24.43 mW
     - 0.06 mW
     - 3.134 mV (0.290%)
     - 0.362%
     - FILLER_181_2443 (1613.8, 1122.7)
   * - bist_bank1
     - 20.42 mW
     - 15.19 mW
     - 2.465 mV (0.228%)
     - 0.285%
     - max_length10885 (2253.4, 1569.2)
   * - bist_bank0
     - 20.41 mW
     - 15.19 mW
     - 2.343 mV (0.217%)
     - 0.271%
     - u_core.u_bank0.macro (2318.4, 1926.2)
   * - bist_bank2
     - 20.29 mW
     - 15.19 mW
     - 2.096 mV (0.194%)
     - 0.242%
     - u_core.u_bank2.macro (2318.4, 883.1)
   * - bist_buf0
     - 20.27 mW
     - 15.19 mW
     - 1.909 mV (0.177%)
     - 0.221%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank7
     - 20.26 mW
     - 15.19 mW
     - 1.965 mV (0.182%)
     - 0.227%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank3
     - 20.24 mW
     - 15.19 mW
     - 1.941 mV (0.180%)
     - 0.225%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank5
     - 20.24 mW
     - 15.19 mW
     - 2.593 mV (0.240%)
     - 0.300%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank6
     - 20.23 mW
     - 15.19 mW
     - 2.190 mV (0.203%)
     - 0.254%
     - load_slew7571 (837.1, 1575.8)
   * - bist_bank4
     - 20.23 mW
     - 15.19 mW
     - 2.559 mV (0.237%)
     - 0.296%
     - load_slew7571 (837.1, 1575.8)
   * - bist_buf1
     - 20.22 mW
     - 15.19 mW
     - 2.155 mV (0.200%)
     - 0.250%
     - load_slew7571 (837.1, 1575.8)
   * - bist_code
     - 19.14 mW
     - 13.89 mW
     - 2.151 mV (0.199%)
     - 0.249%
     - FILLER_368_2935 (1848.2, 1833.3)
   * - bist_work0
     - 18.95 mW
     - 13.89 mW
     - 1.791 mV (0.166%)
     - 0.208%
     - load_slew7571 (837.1, 1575.8)
   * - bist_work1
     - 18.93 mW
     - 13.89 mW
     - 1.898 mV (0.176%)
     - 0.220%
     - load_slew7571 (837.1, 1575.8)
   * - idle
     - 2.30 mW
     - 0.06 mW
     - 0.721 mV (0.067%)
     - 0.084%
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
     - 32.54 mW
     - 10.54 mW
     - 3.051 mV (0.282%)
     - 0.352%
     - FILLER_437_2433 (1607.5, 2094.1)
   * - pass_d
     - 32.44 mW
     - 10.53 mW
     - 3.037 mV (0.281%)
     - 0.351%
     - FILLER_437_2433 (1607.5, 2094.1)
   * - combine
     - 24.43 mW
     - 0.06 mW
     - 2.297 mV (0.213%)
     - 0.266%
     - FILLER_179_2441 (1611.8, 1118.9)
   * - bist_bank1
     - 20.42 mW
     - 15.19 mW
     - 2.015 mV (0.187%)
     - 0.234%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank0
     - 20.41 mW
     - 15.19 mW
     - 1.942 mV (0.180%)
     - 0.225%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank2
     - 20.29 mW
     - 15.19 mW
     - 1.522 mV (0.141%)
     - 0.176%
     - max_length10885 (2253.4, 1572.1)
   * - bist_buf0
     - 20.27 mW
     - 15.19 mW
     - 1.456 mV (0.135%)
     - 0.169%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_bank7
     - 20.26 mW
     - 15.19 mW
     - 1.345 mV (0.125%)
     - 0.156%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank3
     - 20.24 mW
     - 15.19 mW
     - 1.355 mV (0.125%)
     - 0.156%
     - max_length10885 (2253.4, 1572.1)
   * - bist_bank5
     - 20.24 mW
     - 15.19 mW
     - 1.721 mV (0.159%)
     - 0.199%
     - clock_delay11718 (826.7, 1572.2)
   * - bist_bank6
     - 20.23 mW
     - 15.19 mW
     - 1.441 mV (0.133%)
     - 0.166%
     - clkbuf_regs_0_clk_core (1661.5, 1640.1)
   * - bist_bank4
     - 20.23 mW
     - 15.19 mW
     - 1.782 mV (0.165%)
     - 0.206%
     - FILLER_301_1360 (1092.5, 1580.0)
   * - bist_buf1
     - 20.22 mW
     - 15.19 mW
     - 1.622 mV (0.150%)
     - 0.188%
     - u_core.u_buf1.macro (831.9, 2125.6)
   * - bist_code
     - 19.14 mW
     - 13.89 mW
     - 1.762 mV (0.163%)
     - 0.204%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - bist_work0
     - 18.95 mW
     - 13.89 mW
     - 1.392 mV (0.129%)
     - 0.161%
     - max_length10885 (2253.4, 1572.1)
   * - bist_work1
     - 18.93 mW
     - 13.89 mW
     - 1.520 mV (0.141%)
     - 0.176%
     - FILLER_390_2925 (1844.2, 1912.7)
   * - idle
     - 2.30 mW
     - 0.06 mW
     - 0.616 mV (0.057%)
     - 0.071%
     - FILLER_390_2925 (1844.2, 1912.7)


Worst: VDD in pass B, 3.468 mV at the window's power and 0.401% at 1.25 times,
against 2%, as in release 1.1's run exponent-3. The spare cells leak and do not
switch, so the combine pass keeps exponent-3's power and drop to the listed
digits (24.43 mW, 3.134 mV). Not analysed: the dynamic drop, peaks
inside a window, and the I/O supplies, whose pads' own current sign-off leaves
out.
