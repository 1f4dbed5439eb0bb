closure-5: the clean-checkout run with four ECO passes
======================================================

This run rebuilt every stage from an empty build folder: a clone of the
repository in /tmp/c5, ``build`` a link to an empty folder under /var/cache,
and ``make signoff FLOW_THREADS=8`` on commit d8a597b from 11:42 UTC. Threads
were 8 for the flow and ``-j 8`` for sign-off. (The name closure-4 belongs to a
clock-tree trial of runs/clock-tree.rst; the message of commit 620fdb7 calls
this run closure-4.)

An earlier start of the same flow, from a clean checkout on commit 7ced3a4, was
cut off in its fourth ECO pass when its machine was shut down; its build folder
was lost with it, and no figure of it is quoted here.

The run went in three parts:

- synthesis to the finish stage and ECO pass 1 on commit d8a597b (the ECO of
  commit 4ab6dc6: a buffer beside each slow SRAM input pin, SRAM inputs within
  10% of the slew limit taken too; the clock trim's feed buffer; repair without
  ``sg13g2_buf_1`` and with 10% slew and capacitance margins; four passes);
- ECO pass 2 stopped at 13:27 UTC in its second detailed route with
  ``[ERROR DRT-0352] Input route guides are congested``. Its incremental global
  route had left one Metal3 gcell over (``-allow_congestion``), which its first
  detailed route took without a marker; the antenna repair then routed its 42
  nets again without that flag, and their guides came out marked congested.
  Commit 620fdb7 gives ``repair_antennas`` the same ``-allow_congestion``, and
  ``make signoff FLOW_THREADS=8 ECO_START=2`` went on from 13:34 UTC on that
  commit, on the database that pass 1 had written;
- the trunk widening, the open-net check, the final views, sign-off and the
  project checks as given below.

Stages
------

Wall times from the build's file times and the run's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 2 min
     -
   * - Floorplan and placement, with repair
     - 8 min
     -
   * - Clock tree
     - 5 min
     - insertion 3.446 ns, skew 0.535 ns with estimates, as in closure-3
   * - Global route, no repair
     - 6 min
     - no overflow
   * - Detailed route
     - 26 min
     - no marker
   * - Finish, seal ring and fill
     - 10 min
     -
   * - ECO pass 1
     - 39 min
     - 429 SRAM-input buffers, 386 long nets driven; 375 nets rerouted;
       antennas 115, 24, 13, 2, 0; 9 open clock nets routed again
   * - ECO pass 2, first start
     - 9 min
     - stopped with DRT-0352 (above)
   * - Restart: the stage checks again, finish's seal ring and fill again
     - 6 min
     -
   * - ECO pass 2
     - 22 min
     - 8 SRAM-input buffers, 47 long nets driven; 185 nets rerouted;
       antennas 42, 6, 0; 10 open clock nets routed again
   * - ECO pass 3
     - 25 min
     - 1 SRAM-input buffer, 20 long nets driven; 44 nets rerouted; antennas
       10, 3, 1, 1, 0; 10 open clock nets routed again
   * - ECO pass 4
     - 23 min
     - 2 SRAM-input buffers, 3 long nets driven; 11 nets rerouted; antennas
       3, 1, 1, 0; 11 open clock nets routed again
   * - Trunk widening, open-net check, final views, seal ring and fill
     - 11 min
     -

The flow's own figures at the slow corner (the ECO's extraction read at the
slow corner's 1.12 times the capacitance, as sign-off reads it)::

   route_slow func slow: WNS -2.519 ns, TNS -35.9 ns, hold WNS -0.092 ns
   eco1_before slow slow: WNS -2.519 ns, TNS -36.0 ns, hold WNS -0.126 ns
   eco1_repaired slow slow: WNS 0.151 ns, TNS 0.0 ns, hold WNS 0.081 ns
   eco1_after slow slow: WNS -0.084 ns, TNS -0.5 ns, hold WNS -0.043 ns
   eco2_repaired slow slow: WNS 0.150 ns, TNS 0.0 ns, hold WNS 0.085 ns
   eco2_after slow slow: WNS 0.045 ns, TNS 0.0 ns, hold WNS 0.008 ns
   eco3_repaired slow slow: WNS 0.154 ns, TNS 0.0 ns, hold WNS 0.081 ns
   eco3_after slow slow: WNS 0.150 ns, TNS 0.0 ns, hold WNS 0.060 ns
   eco4_repaired slow slow: WNS 0.153 ns, TNS 0.0 ns, hold WNS 0.081 ns
   eco4_after slow slow: WNS 0.153 ns, TNS 0.0 ns, hold WNS 0.079 ns
   eco slow clk_core: 4831 sinks, insertion 3.126 ns, skew 0.445 ns (late 2.681 to 3.126, early 2.374 to 2.777)
   eco fast clk_core: 4831 sinks, insertion 1.506 ns, skew 0.338 ns (late 1.168 to 1.506, early 1.038 to 1.344)

Against run closure-3, whose reroutes took 0.2 to 0.4 ns back in every pass,
setup held its repair from the third pass on: the third pass's reroute of 44
nets and the fourth's of 11 left the estimate's +0.15 ns as it was.

The flow's report of slew, capacitance and fanout after each pass (pins over
the Liberty limits, 2.51 ns of slew for the standard cells and 0.595 ns for
the SRAM inputs; output pads' board loads left out; fanout as the flow's timer
counts it, antenna diodes in):

.. list-table::
   :header-rows: 1

   * - After
     - Slew
     - Capacitance
     - Fanout
   * - pass 1
     - 55
     - 47
     - 32
   * - pass 2
     - 68, none at an SRAM input
     - 19 (6 SRAM ``A_DOUT`` pins at 0.07 against 0.064 pF)
     - 10
   * - pass 3
     - 0
     - 3 (0.61 against 0.60 pF and two at 0.31 against 0.30 pF)
     - 7
   * - pass 4
     - 7, the inputs of SRAM-input buffers behind ``fanout13601`` and
       ``fanout13602``
     - 5 (those two at 0.76 and 0.73 pF against 0.60 pF; a register output
       at 0.31 against 0.30 pF; two SRAM ``A_DOUT`` pins)
     - 2 (the same two)

The third pass ended with no slew miss, and the fourth made the last ones: its
``repair_design`` (with 10% margins) found 7 fanout and 40 capacitance misses
and inserted 12 buffers. Two of them, ``fanout13601`` and ``fanout13602``, are
``sg13g2_buf_2`` cells beside the ``sg13g2_buf_8`` long-net drivers
``eco_drive13533`` and ``eco_drive13534``, each taking the eight SRAM-input
buffers of one ``A_DIN`` bit off its driver: the nets were over the fanout
limit of 8 only with their antenna diodes. Their routed nets run 1.2 mm (loads
from y = 805 to 2,007 um) and read 0.76 and 0.73 pF. Sign-off counts fanout
with antenna diodes aside; the repair counted them. No pass follows the fourth
to repair what it made.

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
     - 35: 3 early leaves delayed; 4 balancing cells removed; 13 leaves fed
       higher; 14 long leaf feeds driven; a feed buffer
       (``clock_trim_feed_eco1_1``) for BANK2's dout leaves; 1 leaf for a
       slow clock pin; BANK0's and BANK3's clocks advanced by removing two
       delay cells each and BANK7's by one (BANK0 to 2.654 ns); delay cells
       ahead of BANK0's and BUF1's dout leaves
     - 2.604 to 3.455 ns
   * - 2
     - 2.596 to 3.369 ns
     - 2.645 to 3.095 ns, 4,822 sinks
     - 6: 1 early leaf delayed; 5 balancing cells removed; 2 leaves fed
       higher; 3 delay cells ahead of BANK0's dout leaves
     - 2.645 to 3.086 ns
   * - 3
     - 2.640 to 3.135 ns
     - 2.690 to 3.140 ns, 4,822 sinks
     - 4: 3 early leaves delayed; 1 delay cell ahead of BANK0's dout leaf
     - 2.690 to 3.135 ns
   * - 4
     - 2.688 to 3.130 ns
     - 2.688 to 3.138 ns, all 4,831 sinks
     - none
     -

The feed buffer of commit 7ced3a4 (``clock_trim_feed_eco1_1``, a
``sg13g2_buf_16`` on the gate net of BANK2's dout branch) now drives the eight
leaves of BANK2's dout registers, the latest sinks of run closure-3 (3.30 ns).
The latest sink read 3.369 ns after the first pass and 3.135 ns after the
second, at the flow's extraction.

Sign-off
--------

``signoff run signoff/acq_chip.toml -j 8 --record --out build/signoff/acq_chip``
ran from 15:01 to 15:49 UTC, as the sign-off step of ``make signoff``, on
commit e819392 (the flow of 620fdb7; e819392 changed the pending list, which
expected slack and the clock skew closed and electrical open). DRC took
2,898 s, LVS 2,032 s::

   SIGNOFF OPEN acq_chip (not signed off): 26 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail slew/func/slow_1p08V_125C: 7 pins over; worst eco_load12221/A 2.652 ns (at most 2.507), eco_load12220/A 2.652 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst fanout13601/X 763.5 fF (at most 600), fanout13602/X 728.4 fF (at most 600)
   fail capacitance/func/typ_1p20V_25C: 3 pins over; worst fanout13601/X 686.8 fF (at most 600), fanout13602/X 655.8 fF (at most 600)
   fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst fanout13601/X 610.3 fF (at most 600)
   fanout/func/slow_1p08V_125C: 0 pins over; worst fanout13602/X 8 (at most 8), fanout13601/X 8 (at most 8)
   fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 105.000 1952.000 um, ... (a 'tool:' row)
   PASS  slack        60 of 60 items passed
   PASS  clocks       33 of 33 items passed
   PASS  drc          3 of 3 items passed, 2898 s
   PASS  lvs          25 of 25 items passed, 2032 s

(the slew and capacitance lines of ``bist`` and ``shift`` are the same as
those of ``func``). The lock check is not applicable in this clone, which has
no copy of the locked limits beside it; the project's own checkout passes it. Sign-off's fanout count, antenna diodes aside, gives the two
buffers of the fourth pass 8 loads each: the limit that the repair saw
exceeded, with the diodes counted, was met.

.. list-table:: Sign-off against run closure-3
   :header-rows: 1

   * - Check
     - closure-3
     - closure-5
   * - setup, slow corner
     - -0.077 ns, 1 endpoint
     - +0.154 ns (the same path, correlator ``fft_mode[4]`` to the FFT's
       ``work1_din[11]``)
   * - hold, slow, typical and fast
     - +0.175 ns, not in the record, +0.063 ns
     - +0.195 ns, +0.140 ns, +0.083 ns
   * - recovery and removal, slow corner
     - pass
     - +0.431 ns, +0.860 ns (``spi_cs_n``)
   * - slew, slow corner
     - 11 pins, all SRAM inputs
     - 7 pins, the inputs of SRAM-input buffers, none at an SRAM
   * - capacitance, slow corner
     - 7 pins
     - 5 pins (3 typical, 1 fast)
   * - fanout
     - 0
     - 0
   * - clocks
     - every item passes
     - every item passes; port skew 0.285 ns at clk_core; clock pins at most
       108 ps at the typical corner
   * - routing
     - top_layer (tool row) only
     - top_layer (tool row) only; 0 opens of 55,844 signal nets, 0 shorts
   * - DRC
     - passes
     - passes
   * - power, IR drop
     - 24.27 mW, VDD 0.288% (3.11 mV), VSS 0.211%
     - 24.27 mW, VDD 0.289% (3.12 mV), VSS 0.212%
   * - LVS, antenna, parasitics, equivalence, gatesim, mutants
     - pass
     - pass
   * - cells, cell area
     - 40,295 logic cells, 853,080 um2
     - 40,295 logic cells, 854,646 um2

Project checks
--------------

``make -f signoff/scripts.mk project-checks FLOW_VARIANT=final_eco`` ran after
sign-off, as the last step of ``make signoff``, from 15:49 to 16:44 UTC;
``make signoff`` then exited with status 2, because check-utilization failed.
The whole run took 5 h 2 min from its first start, the 7 minutes between the
stop in pass 2 and the restart included. Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-em
     - PASS: worst Metal1 rail 22.7% of the LEF limit at 1.25 times the
       combine pass; TopMetal2 16.2%
   * - check-trunk
     - PASS: all 799 segments of the 28 trunk nets at twice the minimum width
   * - check-clock
     - PASS: insertion 3.126 ns (limit 3.5), skew 0.445 ns (limit 0.6) over
       4,844 sinks (closure-3: 3.300 and 0.626 ns, and 5 clock nets without
       parasitics; none here)
   * - check-idle-power
     - PASS, 9.1% (runs/closure-5_idle.rst)
   * - power-windows
     - PASS: 17 windows, worst drop 0.407% of VDD at 1.25 times the power
       (pass B), worst element 26.1% of its limit (runs/closure-5_ir.rst,
       runs/closure-5_em.rst), in 1,482 s
   * - check-utilization
     - FAIL: 54.01% against 50% to 54% (closure-3: 53.91%)
   * - check-top-layer
     - PASS: no signal wire or via above Metal5 in 55,844 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS: 15 chains, 5,039 scan flip-flops
   * - reset-xcheck
     - PASS on the RTL and the final netlist
   * - bist-netlist
     - PASS: BIST_PASS set and BIST_RESULT clear for all 13 macros on the
       final netlist (611 s of simulation)

check-utilization's figure, against the routed layout before the ECO (the
same check on the finish stage's database, run by hand)::

   check_utilization: 54144 cells, 827239 um2, utilization 52.28%
   check_utilization: 56154 cells, 854646 um2, utilization 54.01%

The four passes added 2,010 cells and 27,407 um2. By name, from the two
databases: long-net drivers ``eco_drive`` 456 cells and 8,833 um2
(``sg13g2_buf_8``, ``sg13g2_buf_4`` behind SRAM outputs), SRAM-input buffers
``eco_load`` 440 and 6,387 um2 (``sg13g2_buf_4``), hold buffers 355 and 5,797
um2, antenna diodes 556 and 3,026 um2, repair buffers (``fanout``, ``wire``,
``rebuffer``) 193 and 2,406 um2, clock-trim cells 25 and 604 um2, resized cells
708 um2, removed cells -354 um2. The band was set at RTL freeze around the 52%
at which the core was sized; 118 um2 of cells take it over.

Hand-off
--------

``make handoff HANDOFF_RUN=closure-5`` first started at 15:22 UTC, beside
sign-off, once sign-off had written its three SPEF files and the grid currents;
it wrote every view and then failed in its manifest step, which reads
sign-off's ``report.json`` (``handoff_manifest: FAIL,
build/signoff/acq_chip/report.json not found``), written only at the end of
the run. ``make pad-list HANDOFF_RUN=closure-5`` wrote runs/pad_list.csv
(the same pads and derived currents as closure-3: VDD 21.38 of 22.50 mA at the
feed points, VSS 22.08 mA). After sign-off, ``make handoff`` ran again and
passed (14 views with their manifest, 15:50 UTC), and ``make handoff-check``
passed: the GDS in KLayout (337 cells, 3150 x 3150 um, the seal ring and 64
bond pads, fill on every layer), the LEF (outline, obstructions on Metal1 to
TopMetal2, 64 pins), both netlists in Icarus (55,360 cell instances), the
netlist with each corner's SPEF and SDC in OpenSTA in every mode, and the
three Liberty models against the netlist's 44 signal ports. ``signoff run
--release`` was not run, since sign-off did not pass.

Open items and causes
---------------------

- Electrical: 7 slew and 5 capacitance pins, all at two ``sg13g2_buf_2``
  fanout buffers of the fourth ECO pass (``fanout13601``, ``fanout13602``)
  and their loads. The repair counted antenna diodes as loads; sign-off does
  not. Commit ea5a24c leaves such nets out of ``repair_design``; its trial as a
  fifth pass on this run's database left no slew or capacitance pin over by the
  flow's figures, and one antenna net (``net13608``, 263.6 against 200) that
  five antenna rounds did not mend (runs/eco.rst). Not through a full run.
- Utilization: 54.01% against 54.0%, from the ECO's cells; no smaller long-net
  driver or SRAM-input buffer has been tried.
- ``top_layer``: a 'tool:' row; check-top-layer stands in.

Not checked here: the pass-5 trial's database was not signed off, and
``signoff run --release`` was not run. The flow's slack figures matched
sign-off's to 1 ps on setup (+0.153 against +0.154 ns) in this run.

Pictures: runs/closure-5_units.png (``make unit-picture``, the ECO's database
before fill, cells by unit and the clk_core trunk) and runs/closure-5_layout.png
(``make picture``, the filled GDS).
