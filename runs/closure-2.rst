closure-2: the clean-checkout run to sign-off
=============================================

This run rebuilt every stage from an empty build folder: a clone of the
repository in /tmp/clean, ``build`` a link to an empty folder, ``make finish``
on commit b9e782d at 22:42 UTC, then ``make signoff`` from 00:33 UTC. Make
reused the stages up to the finish stage, whose inputs had not changed, and ran
the ECO, the final views, sign-off and the project checks. Threads were 8 for
the flow and ``-j 8`` for sign-off.

The checkout moved forward twice while the run went on, and the record names
each part. The ECO's first pass ran on commit 2433a44. Its second pass, the
trunk widening, the open-net check and the views ran on commit 20f99ec, which
adds the strong drivers for long routed nets (runs/eco.rst); the first pass is
the same on both commits. Sign-off and the project checks ran on commit
32479c0, which changes only signoff/pending. ``make signoff`` ended at 03:37
UTC with exit status 2, from sign-off's FAIL and the failing project checks
check-trunk and check-clock; from 00:33 it took 3 hours 4 minutes, of which the
ECO took 50 minutes, sign-off 55 and the project checks 53 (the netlist BIST
simulation 11 of them).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 1 min
     - 
   * - Floorplan and placement, with repair
     - 5 min
     - 
   * - Clock tree
     - 4 min
     - insertion 3.446 ns, skew 0.535 ns with estimates
   * - Global route, no repair
     - 4.5 min
     - no overflow
   * - Detailed route
     - 21 min
     - no marker, no antenna
   * - Finish, seal ring and fill
     - 10 min
     - 
   * - ECO pass 1
     - 24 min
     - 582 nets rerouted; antennas 84, 16, 3, 0; 6 open trunk nets routed again
   * - ECO pass 2
     - 25 min
     - 109 long nets driven, 170 nets rerouted; antennas 23, 2, 0; 12 open trunk nets routed again
   * - Trunk widening and open-net check
     - 6 min
     - 28 trunk nets widened, 11 router markers before and none after; 0 of 55,018 nets open

The flow's own figures at the slow corner (extraction of each stage)::

   cts slow clk_core: 4831 sinks, insertion 3.446 ns, skew 0.535 ns (late 2.911 to 3.446, early 2.582 to 3.066)
   route_slow func slow: WNS -1.583 ns, TNS -5.8 ns, hold WNS -0.164 ns
   route slow clk_core: 4831 sinks, insertion 3.316 ns, skew 0.836 ns (late 2.480 to 3.316, early 2.192 to 2.949)
   eco1_after slow slow: WNS -0.257 ns, TNS -0.3 ns, hold WNS -0.041 ns
   eco2_after slow slow: WNS 0.149 ns, TNS 0.0 ns, hold WNS 0.073 ns
   eco slow clk_core: 4831 sinks, insertion 3.311 ns, skew 1.191 ns (late 2.119 to 3.311, early 1.866 to 2.944)

The skew after the ECO comes from the SRAM clock advance, which took seven
delay cells from BANK0's clock branch and two from BANK3's so that their read
paths meet. The sinks that the flow's report and check-clock count include the
SRAM clock pins, so that useful skew reads as skew.

Sign-off
--------

``signoff run signoff/acq_chip.toml -j 8 --record`` on the run's final
database took 55 minutes (DRC 3,278 s)::

   SIGNOFF FAIL acq_chip (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.32725 ns (at least 0), u_core.u_correlator.fft_mode[0]$_DFF_PN1_/Q to u_core.u_correlator.u_fft.work1_din[53]$_DFFE_PP_/D; 65 of 12619 endpoints miss, by 6.311 ns in all
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.55752 ns (at most 0.5), u_core.u_code.bist_enable$_DFF_P_/CLK at 3.232, mean 2.674; 1 of 13 port registers over
   fail slew/func/typ_1p20V_25C: 523.57 ps (at most 150), u_core.u_capture.buf_din[18]$_DFFE_PP_/CLK; 1 of 5039 pins over
   fail slew/func/slow_1p08V_125C: 84 pins over; worst u_core.u_work1.macro/A_DIN[25] 0.9241 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 191 pins over; worst fanout12707/X 752.8 fF (at most 600)
   fail rules/Short/Metal2: 2 in .../routing/violations.txt: core_clk_core and inst:pad_clk_core at 319.960 1951.790 um, core_clk_core and inst:pad_clk_core at 319.960 1952.135 um
   fail rule/Pad.gR: 1536 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40' at (2421.72, 3010.61)
   fail rule/Pad.kR: 10800 of 'TopVia2 under Pad not allowed ...' at (2431.52, 3074.40)

The lock check read N/A because the clean clone stood in /tmp, where no lock
folder lies beside it; the working checkout's lock check passes. The record
check wrote its 51 figures to runs/signoff.csv, which is committed with this
record.

Project checks
--------------

``make -f signoff/scripts.mk project-checks`` on the same database and
sign-off folder::

   check_em: PASS, every strap, ring, via array and pad connection of VDD VSS below 60.0% of the LEF limit at 1.25 times the run's power
   check_trunk: FAIL, 2 of 780 trunk segments under twice the minimum width, 0 nets unrouted
   check_clock: FAIL, insertion 3.421 ns, skew 1.225 ns
   idle_power: PASS, idle standard-cell power is 9.2% of the combine pass
   power_windows: PASS, 17 windows below 2.0% drop and 60% of the LEF current limit at 1.25 times their power, in 1401 s
   check_utilization: PASS, utilization 53.12% on a square core of 2271.84 um
   check_top_layer: PASS, no signal wire or via above Metal5 in 55063 nets, 44 ports pinned on their bond pads
   scan_shift_sim: PASS, 15 chains shift on their own clocks
   reset_xcheck: PASS, irq, spi_miso, its enable and scan_out stay known after reset
   bist_netlist: PASS, BIST_PASS set and BIST_RESULT clear for all 13 macros on the netlist

The power windows, at 1.25 times each window's power:

.. list-table::
   :header-rows: 1

   * - Window
     - Power (mW)
     - VDD drop (%)
     - VSS drop (%)
   * - pass B
     - 32.53
     - 0.398
     - 0.354
   * - pass D
     - 32.42
     - 0.397
     - 0.353
   * - combine
     - 24.44
     - 0.361
     - 0.264
   * - idle
     - 2.31
     - 0.081
     - 0.073
   * - BIST, worst of 13 (BANK1)
     - 20.43
     - 0.284
     - 0.225

The worst element over all windows carries 25.6% of the LEF's DC limit, a
Metal1 VDD rail at the west core edge in pass B; TopMetal2 peaks at 16.3% and
every via class under 9%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run closure (ECO of ce0d9c8)
     - Run closure-2
   * - Setup, slow corner
     - -3.356 ns, 98 endpoints
     - -0.327 ns, 65 endpoints
   * - Hold, slow and fast
     - -0.756 ns, -0.487 ns
     - +0.199 ns, +0.054 ns
   * - Slew and capacitance pins over, slow corner
     - 620, 249
     - 84, 191
   * - Fanout pins over
     - 15 (clock roots)
     - 0
   * - Clock pins over 150 ps, typical corner
     - 49 (worst 479 ps)
     - 1 (524 ps)
   * - Port skew at the SRAM wrappers' port registers
     - 0.849 ns
     - 0.558 ns
   * - Open nets, parasitics
     - 4 trunk nets open, parasitics fail
     - none, parasitics pass
   * - Routing rules
     - 8 minimum-area markers, 2 shorts
     - 2 shorts
   * - Antenna
     - pass
     - pass
   * - DRC
     - not run on the ECO layout
     - Pad.kR 10,800 and Pad.gR 1,536
   * - LVS
     - pass before the ECO only
     - pass
   * - Combine-pass power, IR drop
     - 23.98 mW, 0.29%
     - 24.28 mW, 0.29%
   * - check-clock insertion, skew
     - 3.648 ns, not judged (open nets)
     - 3.421 ns, 1.225 ns
   * - check-trunk
     - 101 of 622 narrow
     - 2 of 780 narrow
   * - check-idle-power
     - 8.1%
     - 9.2%

Causes of what stays open
-------------------------

Setup: the flow read its extraction at the nominal RC, and sign-off times the
slow corner with maximum RC (its note: capacitance x1.12). The ECO therefore
saw +0.149 ns where sign-off reads -0.327 ns. Read with the same scale
(flow/rc_corners.tcl, commit ffb8f33), the flow's report of this layout gives
-0.327 ns and TNS -6.3 ns, as sign-off does. No ECO has run with it.

Electrical: the nets that miss run into the channels where two SRAMs face each
other (BUF0 and BUF1, WORK0 and WORK1, the bank pairs), whose pins fill the
channel. The router reaches some of them round the core's north edge, 2,245 um
of wire for a 567 um span in run closure. The ECO's strong drivers took the
worst of them from 7.7 ns of slew to under 1 ns, but the repair estimates the
nets it buffers from their Steiner tree and does not see the detours.

Clocks: one capture register lies less than 400 um from its leaf and keeps a
long leaf wire. CODE's ``bist_enable`` register is clocked 0.56 ns after the
mean of the 13 wrappers' port registers.

Routing: rerouting the open trunk nets, the ECO's router drew the clk_core pad
net's Metal2 pin access at the trunk rule's 0.4 um, into the pad cell's own
Metal2; before the ECO the access was 0.2 um wide.

DRC: the arrays stand over the bond pad instances of the north VDD pads, outside
the pad cells, where the pad-strap step did not look. The step now removes the
arrays inside every bond pad as well (commit fef22b5); on run closure's clock
tree database it removes 15 arrays instead of 3. No full run has taken it yet.

check-clock skew: BANK0's read path needs its SRAM clock early, and the ECO took
seven delay cells out of its branch, so BANK0's clock pins arrive at 2.196 ns
against 3.421 ns for the latest register. check-clock counts the SRAM clock
pins, so this useful skew counts as skew.

Hand-off views
--------------

``make handoff`` built the 14 views from this run's final
database and sign-off folder in 3.5 minutes, and ``make handoff-check`` loaded
each of them in 1.7 minutes (with the check of commit 487e63b, see below)::

   handoff_load: gds build/handoff/acq_chip.gds, 338 cells, 57 layers, top cells ['acq_chip']
   handoff_load: gds seal ring cell True, 24 EdgeSeal shapes, 64 bond pads
   handoff_load: lef build/handoff/acq_chip.lef, macro acq_chip, outline 0.00 0.00 3150.00 3150.00 um
   handoff-check: acq_chip.v elaborated in Icarus with 54579 cell instances, 68 'sorry' notes on the kit's specify blocks
   handoff_load: func_slow_1p08V_125C worst setup slack -0.327 ns, worst hold slack 0.199 ns
   handoff-check: PASS, record in build/handoff/check/handoff_check.txt

The first check failed on one driver without parasitics, a leaf buffer of the
capture clock whose registers the clock step had all moved to other leaves, so
that its net has no load and the extraction leaves it out. The check now skips
nets without a load. That buffer is dead logic that the clock step should
remove; it is not yet.

``signoff run --release`` did not run: the release bars allow nothing open, and
the whole run ended SIGNOFF FAIL. Release 1.0 waits for a run that passes.
