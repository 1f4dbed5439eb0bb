closure-3: the clean-checkout run with the clock trim
=====================================================

This run rebuilt every stage from an empty build folder: a clone of the
repository in /tmp/clean, ``build`` a link to an empty folder, ``make finish``
on commit bebb4dd from 04:03 UTC, then ``make signoff`` from 04:58 UTC. Threads
were 8 for the flow and ``-j 8`` for sign-off.

The checkout moved forward while the run went on, and the record names each
part:

- synthesis to the finish stage on commit bebb4dd (the flow of run closure-2
  with the pad-strap step that keeps TopVia2 out of every bond pad, fef22b5,
  and the RC scaling of the ECO's extraction, ffb8f33);
- ECO pass 1 on commit 92e1e6c, which adds the clock trim, takes bus nets into
  the long-net drivers, runs ``repair_timing`` without buffer removal and runs
  three passes;
- ECO pass 2 on commit 09c5318 (a late leaf may take its input up to three
  buffers higher);
- ECO pass 3 first on commit a9411cc, where it stopped with ``EST-0104`` in the
  trim's first insertion after a pin move, and ``make signoff`` stopped with it
  at 06:35 UTC; then ``make eco ECO_START=3`` from 06:36 UTC on commit 4f5ba45,
  which moves pins after the insertions, estimates again, and no longer ends
  the trim's late loop at a sink that an edit above it had already moved;
- the trunk widening, the open-net check, the final views, sign-off and the
  project checks as given below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 1.2 min
     -
   * - Floorplan and placement, with repair
     - 4.5 min
     - the same placement as run closure-2 (equal database checksums)
   * - Clock tree
     - 4 min
     - insertion 3.446 ns, skew 0.535 ns with estimates, as in closure-2
   * - Global route, no repair
     - 5 min
     - no overflow; removed 15 TopVia2 arrays inside supply pads and bond pads
   * - Detailed route
     - 22 min
     - no marker
   * - Finish, seal ring and fill
     - 10 min
     -
   * - ECO pass 1
     - 52 min
     - 450 long nets driven; 361 nets rerouted; antennas 122, 24, 8, 1; 9 open
       trunk nets routed again
   * - ECO pass 2
     - 34 min
     - 108 long nets driven; 142 nets rerouted; antennas 25, 5, 1, 1; 10 open
       trunk nets routed again
   * - ECO pass 3 (second start)
     - 30 min
     - 33 SRAM-input nets and 31 long nets driven; 62 nets rerouted; antennas
       12, 1; 11 open trunk nets routed again

The flow's own figures at the slow corner (the ECO's extraction read at the
slow corner's 1.12 times the capacitance, as sign-off reads it)::

   route_slow func slow: WNS -2.519 ns, TNS -35.9 ns, hold WNS -0.092 ns
   route slow clk_core: 4831 sinks, insertion 3.455 ns, skew 0.888 ns (late 2.567 to 3.455, early 2.271 to 3.074)
   eco1_before slow slow: WNS -2.519 ns, TNS -36.0 ns, hold WNS -0.126 ns
   eco1_repaired slow slow: WNS 0.151 ns, TNS 0.0 ns, hold WNS 0.080 ns
   eco1_after slow slow: WNS -0.276 ns, TNS -1.3 ns, hold WNS -0.012 ns
   eco2_repaired slow slow: WNS 0.156 ns, TNS 0.0 ns, hold WNS 0.081 ns
   eco2_after slow slow: WNS -0.045 ns, TNS -0.0 ns, hold WNS -0.012 ns
   eco3_repaired slow slow: WNS 0.147 ns, TNS 0.0 ns, hold WNS 0.082 ns
   eco3_after slow slow: WNS -0.077 ns, TNS -0.1 ns, hold WNS 0.058 ns

Each pass repairs to +0.15 ns on its estimates, and its reroute takes part of
that back: the worst path after pass 1 was BANK0's read path behind the new
A_DOUT buffer (-0.276 ns), after passes 2 and 3 the same FFT input register,
``work1_din[11]``, from the correlator's ``fft_mode[4]`` (-0.045 and -0.077
ns).

The flow's report of slew, capacitance and fanout after each pass, at both
corners (pins over, output pads' board loads left out):

.. list-table::
   :header-rows: 1

   * - After
     - Slew
     - Capacitance
     - Fanout
   * - pass 1
     - 177 (159 SRAM inputs)
     - 35
     - 40
   * - pass 2
     - 79 (57 SRAM inputs)
     - 31
     - 4
   * - pass 3
     - 11 (SRAM inputs: A_DIN of BANK0 and BANK1, A_ADDR[2] of BANK6)
     - 7
     - 3

Clock trim
----------

``flow/clock_trim.tcl`` ran in each pass on that pass's extraction. Its own
lines:

.. list-table::
   :header-rows: 1

   * - Pass
     - Sinks before
     - Window
     - Edits
     - Estimate after
   * - 1
     - 2.567 to 3.455 ns
     - 2.604 to 3.054 ns, 4,752 of 4,831 sinks
     - 3 early leaves delayed; 2 balancing cells removed; 9 far-leaf feeds
       driven; 1 leaf for a slow clock pin; BANK0 clocked 0.2 ns earlier by two
       cells, BANK3 by two and BANK7 by one
     - 31 sinks late, up to 3.455 ns
   * - 2
     - 2.588 to 3.544 ns
     - 2.654 to 3.104 ns, 4,792 sinks
     - 4 early leaves delayed; 3 feeds driven again; 1 leaf fed higher
     - 3 sinks late, up to 3.544 ns
   * - 3
     - 2.675 to 3.506 ns
     - 2.675 to 3.125 ns, 4,792 sinks
     - 10 cells removed, among them six feed drivers of the earlier passes;
       15 leaves fed higher, 13 of them BANK2's dout leaves onto one net that
       the ECO's clock split then gave two ``sg13g2_buf_16``; BANK0's dout leaf
       one delay cell later
     - 2.675 to 3.123 ns

The feed drivers of pass 1 made two far registers of WORK0 0.13 ns later where
their 1,000 um feed wire, not its driver, set the delay; pass 3 took them out
and fed those leaves one level higher. The thirteen moves onto one net were
counted against the fanout limit only after this run (commit 8a06009).

Sign-off
--------

``signoff run signoff/acq_chip.toml -j 8 --record --out build/signoff/acq_chip``
ran from 07:20 to 08:21 UTC on commit 9fff324, whose pending list expected the
routing shorts and the bond-pad DRC markers to be closed. DRC took 3,636 s::

   SIGNOFF FAIL acq_chip (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row acq_chip:clocks: remove the row
   fail setup/func/slow_1p08V_125C: -0.076525 ns (at least 0), u_core.u_correlator.fft_mode[4]$_DFF_PN0_/Q to u_core.u_correlator.u_fft.work1_din[11]$_DFFE_PP_/D; 1 of 12619 endpoints miss, by 0.07652 ns in all
   fail slew/func/slow_1p08V_125C: 11 pins over; worst u_core.u_bank0.macro/A_DIN[33] 1.004 ns (at most 0.5952), u_core.u_bank0.macro/A_DIN[1] 0.9798 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst fanout13368/X 354.2 fF (at most 300), fanout13374/X 311.1 fF (at most 300)
   fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 105.000 1952.000 um, ... (a 'tool:' row)
   PASS  drc          3 of 3 items passed, 3636 s
   PASS  lvs          25 of 25 items passed, 2546 s

Every item of the clocks check passed, port skew and clock pin slew among them,
so its pending row was stale; it is removed after the run, and with that the
same results read ``SIGNOFF OPEN``. Lock is not applicable in the clone, which
has no ``../shared/lock`` beside it.

.. list-table:: Sign-off against run closure-2
   :header-rows: 1

   * - Check
     - closure-2
     - closure-3
   * - setup, slow corner
     - -0.327 ns, 65 endpoints
     - -0.077 ns, 1 endpoint
   * - hold, slow and fast
     - +0.199 ns, +0.054 ns
     - +0.175 ns, +0.063 ns
   * - slew, slow corner
     - 84 pins
     - 11 pins, all SRAM inputs
   * - capacitance, slow corner
     - 191 pins, 158 of them SRAM outputs
     - 7 pins
   * - fanout
     - 0
     - 0
   * - clocks
     - port skew 0.558 ns at CODE's bist_enable; one pin at 524 ps
     - every item passes
   * - routing
     - 2 Metal2 shorts at the clk_core pad; top_layer (tool row)
     - top_layer (tool row) only
   * - DRC
     - 10,800 Pad.kR and 1,536 Pad.gR
     - passes
   * - power, IR drop
     - 24.28 mW, VDD 0.29%
     - 24.27 mW, VDD 0.288% (3.11 mV), VSS 0.211%
   * - LVS, antenna, parasitics, equivalence, gatesim, mutants
     - pass
     - pass

Project checks
--------------

``make -f signoff/scripts.mk project-checks FLOW_VARIANT=final_eco`` ran from
07:23 UTC beside sign-off, once sign-off had written its three SPEF files,
instead of after it, to save the hour that they take one after the other. That
order started ``check-em`` before sign-off's IR check had written the grid
currents that it reads, and it failed for the missing file
(``build/signoff/acq_chip/ir/VDD.current.csv not found``); it ran again at 07:45
once they were there. Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-em
     - PASS (second start): worst Metal1 rail 22.9% of the LEF limit at 1.25
       times the combine pass; TopMetal2 16.2%
   * - check-trunk
     - PASS: all 781 segments of the 28 trunk nets at twice the minimum width
       (closure-2: 2 of 780 narrow)
   * - check-clock
     - FAIL: insertion 3.300 ns (limit 3.5), skew 0.626 ns late and 0.566 ns
       early (limit 0.6); 5 clock nets without parasitics
   * - check-idle-power
     - PASS, 9.1% (runs/closure-3_idle.rst)
   * - power-windows
     - PASS: 17 windows, worst drop 0.405% of VDD at 1.25 times the power (pass
       B), worst element 26.1% of its limit (runs/closure-3_ir.rst,
       runs/closure-3_em.rst)
   * - check-utilization
     - PASS, 53.91%
   * - check-top-layer
     - PASS: no signal wire or via above Metal5 in 55,642 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS: 15 chains, 5,039 scan flip-flops
   * - reset-xcheck
     - PASS on the RTL and the final netlist
   * - bist-netlist
     - PASS: BIST_PASS set and BIST_RESULT clear for all 13 macros on the
       final netlist

check-clock's latest sinks are BANK2's dout registers at 3.298 to 3.300 ns, its
earliest BANK1's at 2.674 ns. BANK2's dout gate branch has two buffer levels more
than the other dout branches (a fanout split and a leaf for registers spread
along 860 um of channel) and no balancing cell that the trim could take out, so
its leaves were fed from higher up; the ECO's split of the net that then held 15
loads put a ``sg13g2_buf_16`` level back. The 5 nets without parasitics are the
outputs of the BANK2 dout feed buffers that the third pass left without loads
when it moved their leaves; a pass removes such buffers at its start, and the
third pass had none after it.

Fourth pass, a trial
--------------------

``flow/eco.tcl`` on commit 8a06009 ran as pass 4 on this run's third-pass
database (``6_1_eco3.odb``), on 4 threads beside sign-off, with its results in
a folder of its own. It removed the 5 buffers without loads and ended, by the
flow's own extraction at the slow corner's 1.12 times the capacitance::

   eco4_before slow slow: WNS -0.077 ns, TNS -0.1 ns, hold WNS 0.058 ns
   eco4_repaired slow slow: WNS 0.153 ns, TNS 0.0 ns, hold WNS 0.082 ns
   eco4_after slow slow: WNS 0.048 ns, TNS 0.0 ns, hold WNS 0.061 ns

with 18 slew pins over (among them BANK0 and BANK1 ``A_DIN[1]`` and
``A_DIN[33]``, now 1.14 ns, and a new ``fanout13414`` net at 2.77 ns), 2
capacitance pins and 1 fanout pin. Its trim left BANK2's dout registers late
(3.22 to 3.25 ns against a window ending at 3.132 ns). Neither sign-off nor the
project checks ran on it.

Hand-off
--------

``make handoff HANDOFF_RUN=closure-3`` built the 14 views (GDS with seal ring
and fill, LEF, both netlists, Liberty and SPEF at three corners, the SDC of each
mode) with their manifest. ``make handoff-check`` then failed on the pad list:
runs/pad_list.csv and the tables of doc/integration.rst still held closure-2's
derived pad currents (pad_vdd_2 3.37 mA, where the database gives 3.36).
``make pad-list HANDOFF_RUN=closure-3`` wrote the list again (VDD 21.38 of 22.41
mA at the feed points, VSS 22.08 mA), the doc's tables were brought level with
it, and the second ``make handoff-check`` passed: each view loaded as its user
would, and every check of the record passed. ``signoff run --release`` was not run, since sign-off
did not pass.

Open items and causes
---------------------

- Setup: one endpoint, -0.077 ns. Each ECO pass reroutes its repairs and loses
  about 0.2 ns on this path; the fourth-pass trial met it (+0.048 ns).
- Slew at SRAM inputs: a net that feeds two SRAMs across their channel needs a
  buffer beside each SRAM, not one at the centre of all its slow pins. Commit
  9cace85 places one for each SRAM of a net; tried on this run's second-pass
  database up to the ECO's insertions (51 buffers), not through a full pass.
- Skew 0.626 ns: BANK2's dout branch; and the last pass must remove the buffers
  that its own moves leave without loads. Commit 9cace85 deletes them right
  after the moves (2 on the same trial database); not through a full pass.
- ``top_layer``: a 'tool:' row; check-top-layer stands in.

Not checked here: the fourth-pass trial's database was not signed off; the
figures of the flow's own extraction are estimates against sign-off's, which
matched them to 1 ps on setup in this run.
