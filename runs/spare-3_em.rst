spare-3_em: supply current density by element class, run spare-3
=================================================================

``power-windows`` judged every supply element of run spare-3's final database
(release 1.1's database with the spare cell ECO) in all 17 windows, with the
method and derating of record closure-7_em: each window's grid currents from
the static analysis, scaled by 1.25, the worst window of each element held
against the technology LEF's ``DCCURRENTDENSITY``. No element reached 60% of
its limit::

   check_em: PASS, every strap, ring, via array and pad connection of VDD VSS below 60.0% of the LEF limit at 1.25 times the run's power

The 60% is the specification's derating for a 125 C, 15-year rating, and is
not derived here from a lifetime model. The column "Against 60%" is the
element's share of the limit divided by 0.6. The tables below were written by
``scripts/em_record.py`` from the element list that the check wrote
(``build/power_work/windows/em_elements.tsv``); they are not edited by hand.

.. list-table:: Straps, and the metal that via arrays land on, inside the ring: 59973 elements, the 10 worst
   :header-rows: 1

   * - Share of limit
     - Against 60%
     - Layer
     - Width or cuts
     - Current at 1.25x
     - LEF limit
     - Net and place (um)
     - Worst window
   * - 16.2%
     - 0.27
     - TopMetal2
     - 1.90 um
     - 4.9387 mA
     - 30.400 mA
     - VDD (1404.20, 390.98) to (1404.20, 397.84)
     - combine
   * - 16.0%
     - 0.27
     - TopMetal2
     - 1.90 um
     - 4.8587 mA
     - 30.400 mA
     - VDD (1631.00, 390.98) to (1631.00, 397.84)
     - combine
   * - 7.9%
     - 0.13
     - TopMetal2
     - 1.90 um
     - 2.4000 mA
     - 30.400 mA
     - VDD (1479.75, 396.50) to (1479.80, 401.76)
     - combine
   * - 6.6%
     - 0.11
     - TopMetal2
     - 1.90 um
     - 2.0013 mA
     - 30.400 mA
     - VDD (1479.75, 386.50) to (1479.75, 396.50)
     - bist_bank7
   * - 6.5%
     - 0.11
     - Metal5
     - 2.00 um
     - 0.2599 mA
     - 4.000 mA
     - VDD (793.73, 2282.34) to (799.40, 2282.34)
     - bist_buf1
   * - 6.2%
     - 0.10
     - Metal5
     - 2.00 um
     - 0.2490 mA
     - 4.000 mA
     - VDD (793.73, 879.94) to (799.40, 879.94)
     - bist_bank6
   * - 5.7%
     - 0.10
     - Metal5
     - 2.00 um
     - 0.2291 mA
     - 4.000 mA
     - VDD (793.73, 1526.40) to (799.40, 1526.40)
     - bist_bank5
   * - 5.6%
     - 0.09
     - Metal5
     - 2.00 um
     - 0.2231 mA
     - 4.000 mA
     - VDD (793.73, 1642.86) to (799.40, 1642.86)
     - bist_bank4
   * - 5.5%
     - 0.09
     - Metal5
     - 2.00 um
     - 0.2203 mA
     - 4.000 mA
     - VDD (799.40, 2548.80) to (818.99, 2548.80)
     - bist_buf0
   * - 5.2%
     - 0.09
     - Metal5
     - 2.00 um
     - 0.2092 mA
     - 4.000 mA
     - VDD (799.40, 613.48) to (818.99, 613.48)
     - bist_bank7

.. list-table:: Core ring segments: 1655 elements, the 10 worst
   :header-rows: 1

   * - Share of limit
     - Against 60%
     - Layer
     - Width or cuts
     - Current at 1.25x
     - LEF limit
     - Net and place (um)
     - Worst window
   * - 1.9%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 7.4437 mA
     - 400.000 mA
     - VDD (2371.00, 2757.76) to (2378.00, 2757.76)
     - pass_b
   * - 1.9%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 7.4437 mA
     - 400.000 mA
     - VDD (2361.00, 2757.76) to (2371.00, 2757.76)
     - pass_b
   * - 1.9%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 7.4437 mA
     - 400.000 mA
     - VDD (2351.00, 2757.76) to (2361.00, 2757.76)
     - pass_b
   * - 1.9%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 7.4437 mA
     - 400.000 mA
     - VDD (2341.00, 2757.76) to (2351.00, 2757.76)
     - pass_b
   * - 1.9%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 7.4437 mA
     - 400.000 mA
     - VDD (2331.00, 2757.76) to (2341.00, 2757.76)
     - pass_b
   * - 1.9%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 7.4437 mA
     - 400.000 mA
     - VDD (2321.00, 2757.76) to (2331.00, 2757.76)
     - pass_b
   * - 1.7%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 6.9675 mA
     - 400.000 mA
     - VDD (2311.40, 2764.62) to (2321.00, 2757.76)
     - pass_b
   * - 1.7%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 6.6550 mA
     - 400.000 mA
     - VDD (2311.00, 2757.76) to (2311.40, 2764.62)
     - pass_b
   * - 1.7%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 6.6288 mA
     - 400.000 mA
     - VDD (1541.00, 390.98) to (1551.00, 390.98)
     - combine
   * - 1.7%
     - 0.03
     - TopMetal2
     - 25.00 um
     - 6.6288 mA
     - 400.000 mA
     - VDD (1526.00, 390.98) to (1541.00, 390.98)
     - combine

.. list-table:: Via arrays, by their cuts: 51791 elements, the 10 worst
   :header-rows: 1

   * - Share of limit
     - Against 60%
     - Layer
     - Width or cuts
     - Current at 1.25x
     - LEF limit
     - Net and place (um)
     - Worst window
   * - 8.5%
     - 0.14
     - TopVia1
     - 3 cuts
     - 0.3565 mA
     - 4.200 mA
     - VDD (1177.40, 879.94)
     - bist_bank6
   * - 8.3%
     - 0.14
     - TopVia1
     - 3 cuts
     - 0.3495 mA
     - 4.200 mA
     - VDD (1177.40, 2282.34)
     - bist_buf1
   * - 8.1%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3380 mA
     - 4.200 mA
     - VDD (1101.80, 879.94)
     - bist_bank6
   * - 8.0%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3366 mA
     - 4.200 mA
     - VDD (1101.80, 2282.34)
     - bist_buf1
   * - 8.0%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3346 mA
     - 4.200 mA
     - VDD (1026.20, 2282.34)
     - bist_buf1
   * - 7.9%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3324 mA
     - 4.200 mA
     - VDD (1026.20, 879.94)
     - bist_bank6
   * - 7.8%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3255 mA
     - 4.200 mA
     - VDD (950.60, 2282.34)
     - bist_buf1
   * - 7.7%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3232 mA
     - 4.200 mA
     - VDD (2009.00, 879.94)
     - bist_bank2
   * - 7.5%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3164 mA
     - 4.200 mA
     - VDD (648.20, 2282.34)
     - bist_buf1
   * - 7.5%
     - 0.13
     - TopVia1
     - 3 cuts
     - 0.3159 mA
     - 4.200 mA
     - VDD (2462.60, 2693.92)
     - pass_b

.. list-table:: Pad connections: straps and via metal between the ring and the supply pads: 2617 elements, the 10 worst
   :header-rows: 1

   * - Share of limit
     - Against 60%
     - Layer
     - Width or cuts
     - Current at 1.25x
     - LEF limit
     - Net and place (um)
     - Worst window
   * - 12.4%
     - 0.21
     - TopMetal2
     - 1.90 um
     - 3.7837 mA
     - 30.400 mA
     - VDD (1479.75, 376.50) to (1479.75, 386.50)
     - combine
   * - 2.1%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 9.1613 mA
     - 440.000 mA
     - VDD (2391.75, 2830.26) to (2391.75, 2840.26)
     - pass_b
   * - 2.1%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 9.1613 mA
     - 440.000 mA
     - VDD (2391.75, 2820.26) to (2391.75, 2830.26)
     - pass_b
   * - 2.1%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 9.1613 mA
     - 440.000 mA
     - VDD (2391.75, 2806.88) to (2391.75, 2820.26)
     - pass_b
   * - 2.1%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 9.1613 mA
     - 440.000 mA
     - VDD (2391.75, 2800.26) to (2391.75, 2806.88)
     - pass_b
   * - 2.1%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 9.1613 mA
     - 440.000 mA
     - VDD (2391.75, 2790.26) to (2391.75, 2800.26)
     - pass_b
   * - 2.1%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 9.1613 mA
     - 440.000 mA
     - VDD (2391.75, 2780.26) to (2391.75, 2790.26)
     - pass_b
   * - 2.1%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 9.1613 mA
     - 440.000 mA
     - VDD (2391.75, 2770.26) to (2391.75, 2780.26)
     - pass_b
   * - 2.0%
     - 0.03
     - TopMetal2
     - 27.50 um
     - 8.8750 mA
     - 440.000 mA
     - VDD (2391.75, 2760.26) to (2391.75, 2770.26)
     - pass_b
   * - 1.9%
     - 0.03
     - TopMetal1
     - 18.35 um
     - 5.3087 mA
     - 275.250 mA
     - VSS (1516.83, 2832.00) to (1522.70, 2734.62)
     - pass_b

.. list-table:: Metal1 row rails (follow-pins): 468508 elements, the 10 worst
   :header-rows: 1

   * - Share of limit
     - Against 60%
     - Layer
     - Width or cuts
     - Current at 1.25x
     - LEF limit
     - Net and place (um)
     - Worst window
   * - 25.5%
     - 0.43
     - Metal1
     - 0.44 um
     - 0.1123 mA
     - 0.440 mA
     - VDD (410.17, 2332.26) to (441.13, 2332.26)
     - pass_b
   * - 25.5%
     - 0.43
     - Metal1
     - 0.44 um
     - 0.1123 mA
     - 0.440 mA
     - VDD (404.00, 2332.26) to (410.17, 2332.26)
     - pass_b
   * - 25.4%
     - 0.42
     - Metal1
     - 0.44 um
     - 0.1119 mA
     - 0.440 mA
     - VDD (464.22, 2332.26) to (464.88, 2332.26)
     - pass_b
   * - 25.4%
     - 0.42
     - Metal1
     - 0.44 um
     - 0.1119 mA
     - 0.440 mA
     - VDD (463.96, 2332.26) to (464.22, 2332.26)
     - pass_b
   * - 25.3%
     - 0.42
     - Metal1
     - 0.44 um
     - 0.1115 mA
     - 0.440 mA
     - VDD (2740.91, 1576.26) to (2746.24, 1576.26)
     - bist_bank1
   * - 25.3%
     - 0.42
     - Metal1
     - 0.44 um
     - 0.1115 mA
     - 0.440 mA
     - VDD (2710.78, 1576.26) to (2740.91, 1576.26)
     - bist_bank1
   * - 25.3%
     - 0.42
     - Metal1
     - 0.44 um
     - 0.1115 mA
     - 0.440 mA
     - VDD (2710.52, 1576.26) to (2710.78, 1576.26)
     - bist_bank1
   * - 24.1%
     - 0.40
     - Metal1
     - 0.44 um
     - 0.1058 mA
     - 0.440 mA
     - VDD (462.65, 2332.26) to (462.91, 2332.26)
     - pass_b
   * - 24.1%
     - 0.40
     - Metal1
     - 0.44 um
     - 0.1058 mA
     - 0.440 mA
     - VSS (448.38, 1587.60) to (449.54, 1587.60)
     - bist_bank4
   * - 24.1%
     - 0.40
     - Metal1
     - 0.44 um
     - 0.1058 mA
     - 0.440 mA
     - VSS (448.12, 1587.60) to (448.38, 1587.60)
     - bist_bank4


The worst element of all is a Metal1 row rail at 25.5% of its limit (0.43 of
the derated allowance), in pass B, as in release 1.1's run exponent-3. The
straps reach 16.2%, the pad connections 12.4%, the via arrays 8.5% and the
ring 1.9%; the listed currents differ from exponent-3's by at most 0.0001 mA.
The ECO added 1,749 row-rail elements under its new cells. Sign-off's own
combine-pass currents give 22.8% on the rails (``check-em``).
