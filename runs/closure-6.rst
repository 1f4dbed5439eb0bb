closure-6: the clean-checkout run with smaller ECO drivers
==========================================================

This run rebuilt every stage from an empty build folder: a clone of the
repository in /tmp/c6, ``build`` a link to an empty folder under /var/cache.
Threads were 8 for the flow and ``-j 8`` for sign-off. It went in two parts:

- ``make finish FLOW_THREADS=8`` on commit 621d831, from 17:18 to 18:08 UTC:
  synthesis to the finish stage, with its seal ring and fill;
- ``make signoff FLOW_THREADS=8`` in the same clone after ``git pull`` to
  commit cb8b5cd, from 18:28 UTC: the stage checks again, finish's seal ring
  and fill again, the four ECO passes, the trunk widening, the open-net check,
  the final views, sign-off and the project checks. Commits 621d831 to cb8b5cd
  change ``flow/eco.tcl`` only among the flow's inputs, so no stage before the
  ECO was run again. The ``git pull`` to commit dac3a34 during the second ECO
  pass changed the pending list and runs/eco.rst only.

Commit cb8b5cd is the ECO with smaller drivers: a ``sg13g2_buf_2`` beside each
slow SRAM input in place of a ``sg13g2_buf_4``, and a ``sg13g2_buf_4`` in place
of a ``sg13g2_buf_8`` for a long net of at most 0.6 pF whose driver keeps
0.3 ns of setup slack (runs/eco.rst, Smaller drivers). It carries commit
ea5a24c too, the first full run with it: nets over the fanout limit only with
their antenna diodes stay out of ``repair_design``.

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
     - 7 min
     -
   * - Clock tree
     - 4 min
     -
   * - Global route, no repair
     - 6 min
     - no overflow
   * - Detailed route
     - 21 min
     - no marker
   * - Finish, seal ring and fill
     - 10 min
     -
   * - Second start: the stage checks again, finish's seal ring and fill again
     - 5 min
     -
   * - ECO pass 1
     - 51 min
     - 429 SRAM-input buffers (``sg13g2_buf_2``), 386 long nets driven (69
       ``sg13g2_buf_8``, 317 ``sg13g2_buf_4``); 369 nets rerouted; antennas
       122, 35, 12, 5, 4, 0; 8 open clock nets routed again
   * - ECO pass 2
     - 20 min
     - 9 SRAM-input buffers, 35 long nets driven (4 ``sg13g2_buf_8``, 31
       ``sg13g2_buf_4``); 141 nets rerouted; antennas 8, 0; 12 open clock
       nets routed again
   * - ECO pass 3
     - 13 min
     - 2 long nets driven (``sg13g2_buf_4``); 23 nets rerouted; antennas 0;
       12 open clock nets routed again
   * - ECO pass 4
     - 8 min
     - nothing driven; 11 nets rerouted; antennas 0; 13 open clock nets
       routed again
   * - Trunk widening, open-net check, final views, seal ring and fill
     - 18 min
     -

The flow's own figures at the slow corner (the ECO's extraction read at the
slow corner's 1.12 times the capacitance, as sign-off reads it)::

   eco1_before slow slow: WNS -2.519 ns, TNS -36.0 ns, hold WNS -0.126 ns
   eco1_repaired slow slow: WNS 0.151 ns, TNS 0.0 ns, hold WNS 0.080 ns
   eco1_after slow slow: WNS -0.088 ns, TNS -0.6 ns, hold WNS -0.013 ns
   eco2_repaired slow slow: WNS 0.150 ns, TNS 0.0 ns, hold WNS 0.080 ns
   eco2_after slow slow: WNS 0.054 ns, TNS 0.0 ns, hold WNS 0.034 ns
   eco3_repaired slow slow: WNS 0.139 ns, TNS 0.0 ns, hold WNS 0.080 ns
   eco3_after slow slow: WNS 0.052 ns, TNS 0.0 ns, hold WNS 0.034 ns
   eco4_repaired slow slow: WNS 0.151 ns, TNS 0.0 ns, hold WNS 0.080 ns
   eco4_after slow slow: WNS 0.054 ns, TNS 0.0 ns, hold WNS 0.033 ns
   eco slow clk_core: 4831 sinks, insertion 3.101 ns, skew 0.450 ns (late 2.651 to 3.101, early 2.347 to 2.754)
   eco fast clk_core: 4831 sinks, insertion 1.483 ns, skew 0.315 ns (late 1.169 to 1.483, early 1.039 to 1.324)

The worst path after each of passes 2 to 4 is one endpoint, correlator
``fft_mode[4]`` to the FFT's ``work1_din[11]``: each repair takes it to
+0.15 ns on estimates and the reroute gives back 0.1 ns; the next endpoint
stands at +0.154 ns (BUF0's ``A_DOUT[4]``). Run closure-5 held +0.153 ns on the
same path.

The flow's report of slew, capacitance and fanout after each pass (pins over
the Liberty limits; output pads' board loads left out; fanout as the flow's
timer counts it, antenna diodes in):

.. list-table::
   :header-rows: 1

   * - After
     - Slew
     - Capacitance
     - Fanout
   * - pass 1
     - 45
     - 35
     - 54
   * - pass 2
     - 0
     - 2 (a register output at 0.31 against 0.30 pF, an SRAM ``A_DOUT`` at
       0.07 against 0.064 pF)
     - 54
   * - pass 3
     - 0
     - 0
     - 54
   * - pass 4
     - 0
     - 0
     - 54

The 54 outputs over the fanout limit in the flow's count are long-net drivers
whose nets hold antenna diodes. On the fourth-pass database of the trial that
this run repeats (runs/eco.rst), no signal net had more than 8 loads with the
diodes aside, and 62 nets were over 8 only with them; ``flow/eco.tcl`` keeps
those nets out of ``repair_design`` (commit ea5a24c), which in run closure-5
put the two fanout buffers whose nets failed sign-off.

Clock trim
----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Sinks before
     - Window
     - Estimate after
   * - 1
     - 2.567 to 3.455 ns
     - 2.604 to 3.054 ns, 4,752 of 4,831 sinks
     - 2.604 to 3.455 ns
   * - 2
     - 2.597 to 3.397 ns
     - 2.654 to 3.104 ns, 4,818 sinks
     - 2.654 to 3.096 ns
   * - 3
     - 2.659 to 3.128 ns
     - 2.659 to 3.109 ns, 4,828 sinks
     - 2.659 to 3.105 ns
   * - 4
     - 2.659 to 3.144 ns
     - 2.659 to 3.109 ns, 4,828 sinks
     - 2.659 to 3.105 ns

Sign-off
--------

``signoff run signoff/acq_chip.toml -j 8 --record --out build/signoff/acq_chip``
ran from 20:23 to 21:03 UTC, as the sign-off step of ``make signoff``, on
commit dac3a34 (the flow of cb8b5cd; dac3a34 took the electrical row off the
pending list). DRC took 2,380 s, LVS 1,802 s::

   SIGNOFF OPEN acq_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  electrical   28 of 28 items passed, 227 s
   PASS  slack        60 of 60 items passed, 233 s
   PASS  clocks       33 of 33 items passed, 306 s
   OPEN  routing      5 of 6 items passed, 1101 s
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 105.000 1952.000 um, ... (a 'tool:' row)
   PASS  lvs          25 of 25 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 2380 s

The only item open is ``top_layer``, the 'tool:' row of signoff/pending, and
check-top-layer stands in for it (below). The lock check is not applicable in
this clone, which has no copy of the locked limits beside it; the project's own
checkout passes it.

.. list-table:: Sign-off against run closure-5
   :header-rows: 1

   * - Check
     - closure-5
     - closure-6
   * - setup, slow corner
     - +0.154 ns
     - +0.054 ns (the same path, correlator ``fft_mode[4]`` to the FFT's
       ``work1_din[11]``; ``func`` and ``bist``); ``shift`` +0.497 ns
       (recovery, ``rst_n``)
   * - hold, slow, typical and fast
     - +0.195 ns, +0.140 ns, +0.083 ns
     - +0.196 ns, +0.135 ns, +0.037 ns (fast: ``bank_low_lanes`` to BANK2's
       ``A_BM[0]``)
   * - recovery and removal, slow corner
     - +0.431 ns, +0.860 ns
     - +0.443 ns, +0.858 ns (``spi_cs_n``); removal at the fast corner
       +0.225 ns
   * - slew, slow corner
     - 7 pins
     - 0 pins, every mode and corner
   * - capacitance, slow corner
     - 5 pins (3 typical, 1 fast)
     - 0 pins, every mode and corner (board loads of the output pads aside)
   * - fanout
     - 0
     - 0; worst ``eco_drive12736/X`` at 8, antenna diodes aside
   * - clocks
     - every item passes
     - every item passes; port skew 0.267 ns at clk_core (slow); clock pins at
       most 99 ps at the typical corner
   * - routing
     - top_layer (tool row) only
     - top_layer (tool row) only; 0 opens of 55,631 signal nets, 0 shorts, no
       router marker
   * - DRC, LVS, antenna
     - pass
     - pass (DRC 863 rules and density; LVS 135,041 instances and 55,977
       nets; antenna 0 nets)
   * - power, IR drop
     - 24.27 mW, VDD 0.289% (3.12 mV), VSS 0.212%
     - 24.26 mW, VDD 0.289% (3.12 mV), VSS 0.212% (2.29 mV)
   * - parasitics, equivalence, gatesim, mutants, bench, coverage
     - pass
     - pass
   * - cells, cell area
     - 40,295 logic cells, 854,646 um2
     - 40,295 logic cells, 55,985 placed cells, 848,192 um2

Setup lost 0.1 ns on one endpoint against closure-5; the flow read the same
+0.054 ns after each of the last three passes (above), so this is the
extracted wire of that path, not a difference between the flow's extraction
and sign-off's. Hold at the fast corner fell from +0.083 to +0.037 ns; the flow's
hold figure after the last three passes was +0.033 to +0.034 ns, against
+0.080 ns after each repair, so the reroutes took that margin back.

Project checks
--------------

``make -f signoff/scripts.mk project-checks FLOW_VARIANT=final_eco`` ran after
sign-off, as the last step of ``make signoff``, from 21:03 UTC on commit
dac3a34; ``make signoff`` then exited with status 2 at 21:38:59 UTC, because check-trunk failed.
The whole run took 4 h 1 min of running, 17:18 to 18:08 and 18:28 to
21:39 UTC (4 h 20 min with the pause between its two parts). Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-em
     - PASS: worst Metal1 rail 22.8% of the LEF limit at 1.25 times the
       combine pass; TopMetal2 16.2%
   * - check-trunk
     - FAIL: 2 of 815 segments of the 28 trunk nets under twice the minimum
       width, both on ``clock_gate_feed_net10912`` (below)
   * - check-clock
     - PASS: insertion 3.101 ns (limit 3.5), skew 0.450 ns (limit 0.6) over
       4,844 sinks (closure-5: 3.126 and 0.445 ns)
   * - check-idle-power
     - PASS, 9.1% (runs/closure-6_idle.rst)
   * - power-windows
     - PASS: 17 windows, worst drop 0.401% of VDD at 1.25 times the power
       (pass B), worst element 25.5% of its limit, a Metal1 row rail in pass B
       (runs/closure-6_ir.rst, runs/closure-6_em.rst), in 937 s
   * - check-utilization
     - PASS: 53.60% against 50% to 54% (closure-5: 54.01%, failing)
   * - check-top-layer
     - PASS: no signal wire or via above Metal5 in 55,631 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS: 15 chains, 5,039 scan flip-flops, 5,103 shift cycles a pass
   * - reset-xcheck
     - PASS on the RTL and the final netlist
   * - bist-netlist
     - PASS: BIST_PASS set and BIST_RESULT clear for all 13 macros on the
       final netlist

check-utilization's figure, against the routed layout before the ECO (the
same check on the finish stage's database, run by hand)::

   check_utilization: 54144 cells, 827239 um2, utilization 52.28%
   check_utilization: 55985 cells, 848192 um2, utilization 53.60%

The four passes added 1,841 cells and 20,953 um2 (closure-5: 2,010 cells and
27,407 um2), the smaller drivers of commit cb8b5cd.

check-trunk's lines::

   check_trunk: layer      segments    narrowest     2x WIDTH
   check_trunk: Metal3          198     0.400 um     0.400 um
   check_trunk: Metal2          556     0.200 um     0.400 um
   check_trunk: Metal4           50     0.400 um     0.400 um
   check_trunk: Metal5           11     0.400 um     0.400 um
   check_trunk: narrow clock_gate_feed_net10912 on Metal2: 0.200 um wide and 3.14 um long at (2206.94 1991.12), needs 0.400 um
   check_trunk: narrow clock_gate_feed_net10912 on Metal2: 0.200 um wide and 1.16 um long at (2206.94 1994.06), needs 0.400 um
   check_trunk: FAIL, 2 of 815 trunk segments under twice the minimum width, 0 nets unrouted

The trunk net ``clock_gate_feed_net10912`` leaves its driver, the
``sg13g2_buf_16`` ``clock_gate_feed10913`` (2207.04 to 2219.04 um, y 1992.06
to 1995.84 um), by a Metal2 path at x = 2207.04 um from y = 1986.60 to
1994.16 um and a stub east to the output pin at x = 2208.00 um. The register
``u_core.u_code.dout[37]`` abuts the buffer on its west side, and its Q pin
ends at x = 2206.81 um. The path's lower part (to y = 1991.22 um) carries the
trunk's rule; its upper part and the stub were left at the minimum width. At
the route stage the same access ran at x = 2209.44 um, and in run closure-5's
ECO at 2207.52 um: a detailed route of one of this run's ECO passes moved it
(the net is not among the open clock nets that the passes routed again). The
trunk widening rerouted ``u_core.code_dout[37]`` around the widened path, and
its repair steps left one Metal2 spacing marker between the two nets at
(2206.66, 1994.36) um. It could not move the path by half the added width
either, since the path continues a straight path of the net below it, and so
kept both at their routed width, with no router marker in its windows::

   trunk_widen:  162 s  routed 2 nets, 16 router markers
   trunk_widen:  168 s  repair step at cost 64: 1 router markers
   trunk_widen:  184 s  0 trunk segments moved off router markers, 1 kept: 2 paths kept at their routed width
   trunk_widen:  266 s  router markers in the windows: 12 before, 0 after, 0 new, 12 gone

Tried after the run, as a first-pass trial (runs/eco.rst, Trunk wires held
fixed): holding the trunk nets' wires FIXED through the ECO's detailed routes.
The access stayed at x = 2209.44 um, but the trunk widening on that database
found 713 segments under the rule's width and 378 crowding signal nets, and
stopped with DRT-1231; the change was not taken into the flow. Not tried:
letting the widening move a whole straight run of a trunk net with the via at
its end.

Hand-off and release
--------------------

``make handoff HANDOFF_RUN=closure-6`` ran in the clone once sign-off had
written its report, from 21:03 to 21:04 UTC, and wrote the 14 views with their
manifest. ``make pad-list HANDOFF_RUN=closure-6`` wrote runs/pad_list.csv: the
same pads as run closure-5, and derived currents that differ by 0.01 mA at two
pads (VDD 21.37 of 22.41 mA at the feed points, VSS 22.07 mA).
``make handoff-check``, with this commit's doc/integration.rst and pad list copied
into the clone, passed at 21:25 UTC: the GDS in KLayout (337 cells, 3150 x
3150 um, the seal ring and 64 bond pads, fill on every layer), the LEF
(outline, obstructions on Metal1 to TopMetal2, 64 pins), both netlists in
Icarus (55,147 and 135,041 cell instances), the netlist with each corner's SPEF
and SDC in OpenSTA (setup +0.054, +1.375 and +1.916 ns, hold +0.196, +0.135 and
+0.037 ns at the slow, typical and fast corners in ``func``; ``bist`` and
``shift`` at the slow corner), and the three Liberty models against the
netlist's 44 signal ports. Its record names the run ``final``, the make
variable's default, since it ran without ``HANDOFF_RUN``.

``signoff run signoff/acq_chip.toml --release -j 6 --out build/signoff/release``
ran on the same build after ``make handoff``, from 21:04 to 21:38 UTC, beside
the project checks, and exited with status 1::

   SIGNOFF FAIL acq_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  routing      5 of 6 items passed, 787 s
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 105.000 1952.000 um, ...
   PASS  drc          3 of 3 items passed, 2048 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       53 of 53 items passed, 0 s

The release bars let no pending row stand, and ``top_layer``, the tool's row,
failed as in the sign-off run; every other check passed, and its report's 218
figures equal the sign-off run's but the RTL simulation's run time.
Release 1.0 is therefore not made from this run.

Open items and causes
---------------------

- ``top_layer``: a 'tool:' row; check-top-layer stands in and passes.
- check-trunk: 2 of 815 trunk segments at the minimum width, at the output of
  ``clock_gate_feed10913``, where an ECO pass's detailed route moved the trunk's
  pin access beside an abutting register's output (above).

Not checked here: the trial databases of runs/eco.rst were not signed off. The
flow's setup figure matched sign-off's to 1 ps (+0.054 ns).

Pictures: runs/closure-6_units.png (``make unit-picture``, the ECO's database
before fill, cells by unit and the clk_core trunk) and runs/closure-6_layout.png
(``make picture``, the filled GDS).
