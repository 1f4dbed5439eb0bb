closure-7: the clean-checkout run with the trunk run moved whole
================================================================

This run rebuilt every stage from an empty build folder: a clone of the
repository in /tmp/c7, ``build`` a link to an empty folder under /var/cache.
Threads were 8 for the flow and ``-j 8`` for sign-off. It went in two parts:

- ``make finish FLOW_THREADS=8`` on commit a09a8ac, from 23:14 to 23:47 UTC
  (2026-12-21): synthesis to the finish stage, with its seal ring and fill;
- ``make signoff FLOW_THREADS=8`` in the same clone after ``git pull`` to
  commit 9d16bf1, from 23:47 UTC: the stage checks again, finish's seal ring
  and fill again, the four ECO passes, the trunk widening, the open-net check,
  the final views, sign-off and the project checks. Commits a09a8ac to 9d16bf1
  change ``flow/trunk_widen.tcl`` only among the flow's inputs, so no stage
  before the trunk widening ran differently from run closure-6.

Commit e1c397d is the change that this run carries: when the router's repair
leaves a marker at a widened trunk segment, the trunk widening may now move the
net's whole straight run on that line, with the vias on it, by half the added
width, and a marker at the segment's corner counts as well as one beside it
(runs/eco.rst, Trunk widening moves a whole straight run). Run closure-6 kept
two segments at the minimum width there.

Stages
------

Wall times from the build's file times and the run's log. The machine ran
about a third faster than in run closure-6 (its finish part: 32 against 50
minutes); every figure below the trunk widening equals closure-6's.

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
     - 3 min
     -
   * - Global route, no repair
     - 3 min
     - no overflow
   * - Detailed route
     - 14 min
     - no marker; ``5_route.odb`` byte for byte equal to closure-6's
   * - Finish, seal ring and fill
     - 6 min
     -
   * - Second start: the stage checks again, finish's seal ring and fill again
     - 4 min
     -
   * - ECO passes 1 to 4
     - 30, 12, 9 and 9 min
     - the same buffers, reroutes, antenna rounds (122, 35, 12, 5, 4, 0; 8, 0;
       0; 0) and open clock nets as closure-6, line for line in the flow's
       summary
   * - Trunk widening, open-net check, final views, seal ring and fill
     - 6 min
     - all 815 trunk segments wide; 0 of 55,587 routed nets open

The flow's figures at the slow corner after each pass, as in closure-6::

   eco1_after slow slow: WNS -0.088 ns, TNS -0.6 ns, hold WNS -0.013 ns
   eco2_after slow slow: WNS 0.054 ns, TNS 0.0 ns, hold WNS 0.034 ns
   eco3_after slow slow: WNS 0.052 ns, TNS 0.0 ns, hold WNS 0.034 ns
   eco4_after slow slow: WNS 0.054 ns, TNS 0.0 ns, hold WNS 0.033 ns

The trunk widening's lines::

   trunk_widen:   19 s  28 trunk nets from pad_clk_core, 96 segments under the rule's width
   trunk_widen:   31 s  2 signal nets crowd the widened trunk
   trunk_widen:  112 s  repair step at cost 64: 1 router markers
   trunk_widen:  129 s  1 trunk segments moved off router markers, 0 kept: 0 paths kept at their routed width
   trunk_widen:  184 s  router markers in the windows: 12 before, 0 after, 0 new, 12 gone

The marker was the one of closure-6, between ``clock_gate_feed_net10912`` and
the rerouted ``u_core.code_dout[37]`` at (2206.66, 1994.36) um on Metal2. The
net's Metal2 run at x = 2207.04 um, from its via to Metal3 at y = 1986.60 um
to the stub at y = 1994.16 um, moved to x = 2207.14 um, and every path of it
took the trunk's rule.

Sign-off
--------

``signoff run signoff/acq_chip.toml -j 8 --record --out build/signoff/acq_chip``
ran from 00:56 to 01:30 UTC, as the sign-off step of ``make signoff``, on
commit 9d16bf1. DRC took 1,899 s, LVS 1,161 s::

   SIGNOFF OPEN acq_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  electrical   28 of 28 items passed, 143 s
   PASS  slack        60 of 60 items passed, 144 s
   PASS  clocks       33 of 33 items passed, 188 s
   OPEN  routing      5 of 6 items passed, 717 s
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 105.000 1952.000 um, ... (a 'tool:' row)
   PASS  lvs          25 of 25 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1899 s

The only item open is ``top_layer``, the 'tool:' row of signoff/pending, and
check-top-layer stands in for it (below). The lock check is not applicable in
this clone, which has no copy of the locked limits beside it; the project's own
checkout passes it.

Of the report's 218 figures, all but 24 equal closure-6's, and those 24 differ
in the sixth significant digit or beyond (clock arrival 2.660037 against
2.660038 ns, power 24.261496 against 24.261498 mW, Metal2 wire 0.1 um shorter
and Metal3 0.1 um longer), with the RTL simulation's run time apart. The
figures that runs/signoff.csv records are the same to the digits it keeps:
setup +0.054 ns (correlator ``fft_mode[4]`` to the FFT's ``work1_din[11]``),
hold +0.196, +0.135 and +0.037 ns at the slow, typical and fast corners,
recovery +0.443 ns and removal +0.858 ns (slow) and +0.225 ns (fast), no slew,
capacitance or fanout pin over, power 24.26 mW, IR drop VDD 0.289% and VSS
0.212%, 40,295 logic cells, 55,985 placed cells and 848,192 um2, 0 opens of
55,631 signal nets, antenna 0 nets.

Project checks
--------------

``make -f signoff/scripts.mk project-checks FLOW_VARIANT=final_eco`` ran after
sign-off, as the last step of ``make signoff``, from 01:30 UTC on commit
9d16bf1; ``make signoff`` then exited with status 0 at 02:04:00 UTC. The whole
run took 2 h 49 min, 23:14:36 to 02:04:00 UTC, with 14 s between its two
parts. Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-em
     - PASS: worst Metal1 rail 22.8% of the LEF limit at 1.25 times the
       combine pass; TopMetal2 16.2%
   * - check-trunk
     - PASS: all 815 segments of the 28 trunk nets at twice the minimum width
       or wider (closure-6: 2 narrow)
   * - check-clock
     - PASS: insertion 3.101 ns (limit 3.5), skew 0.450 ns (limit 0.6) over
       4,844 sinks
   * - check-idle-power
     - PASS, 9.1% (runs/closure-7_idle.rst)
   * - power-windows
     - PASS: 17 windows, worst drop 0.401% of VDD at 1.25 times the power
       (pass B), worst element 25.5% of its limit, a Metal1 row rail in pass B
       (runs/closure-7_ir.rst, runs/closure-7_em.rst), in 861 s
   * - check-utilization
     - PASS: 53.60% against 50% to 54% (848,192 um2 of cells)
   * - check-top-layer
     - PASS: no signal wire or via above Metal5 in 55,631 nets, 44 ports on
       their bond pads
   * - scan-shift-sim
     - PASS: 15 chains, 5,039 scan flip-flops
   * - reset-xcheck
     - PASS on the RTL and the final netlist
   * - bist-netlist
     - PASS: BIST_PASS set and BIST_RESULT clear for all 13 macros on the
       final netlist

check-trunk's lines::

   check_trunk: layer      segments    narrowest     2x WIDTH
   check_trunk: Metal3          198     0.400 um     0.400 um
   check_trunk: Metal2          556     0.400 um     0.400 um
   check_trunk: Metal4           50     0.400 um     0.400 um
   check_trunk: Metal5           11     0.400 um     0.400 um
   check_trunk: PASS, all 815 segments of 28 trunk nets at twice the minimum width or wider

Hand-off and release
--------------------

The after-steps ran in the clone once sign-off had written its report, on
commit 9d16bf1:

- ``make handoff HANDOFF_RUN=closure-7``, 01:30:50 to 01:31:43 UTC: the 14
  views and their manifest.
- ``make handoff-check HANDOFF_RUN=closure-7``, 01:31:43 to 01:32:44 UTC:
  PASS. The manifest's 14 files; the pad list against the database (64 pads,
  12 core and 8 I/O supply pads as feed points; VDD sources 21.37 of
  22.41 mA); the GDS in KLayout (337 cells, 3150 x 3150 um, the seal ring and
  64 bond pads, fill on every layer); the LEF (outline, obstructions on Metal1
  to TopMetal2, 64 pins); both netlists in Icarus (55,147 and 135,041 cell
  instances); the netlist with each corner's SPEF and SDC in OpenSTA (``func``
  setup +0.054 ns and hold +0.196 ns at the slow corner; ``bist`` and
  ``shift`` at the slow corner); and the three Liberty models against the
  netlist's 44 signal ports (worst setup slack -0.599, 1.610 and 2.086 ns, at
  ``irq``, whose arc carries the clock insertion that the flat constraint
  leaves out, as in closure-6 and doc/integration.rst).
- ``make pad-list HANDOFF_RUN=closure-7`` at 02:05 UTC: runs/pad_list.csv
  with the same 64 rows as closure-6's; only its first line, which names the
  run, changed.
- ``signoff run signoff/acq_chip.toml --release -j 6 --out
  build/signoff/release``, 01:31:43 to 02:03:12 UTC, beside the project
  checks, exit status 1::

     SIGNOFF FAIL acq_chip (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults
     FAIL  routing      5 of 6 items passed, 712 s
             fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 105.000 1952.000 um, ...
     PASS  drc          3 of 3 items passed, 1883 s
             note: the kit's extra rules were not run: this is a release of over 10,000 cells
     PASS  record       53 of 53 items passed, 0 s

The release bars let no pending row stand, and ``top_layer``, the tool's row,
failed as in the sign-off run; every other check passed, and its report's 218
figures equal the sign-off run's but the RTL simulation's run time. This run
is Release 1.0, handed off with the ``top_layer`` tool row open and not signed
off (README, Release 1.0).

Open items and causes
---------------------

- ``top_layer``: a 'tool:' row; check-top-layer stands in and passes. It was
  tried again on closure-6's layout with signoff 1.6d (``--only routing``,
  117 s) before this run, with the same 44 ports.

Not checked here: the ECO trial databases of runs/eco.rst were not signed off.

Pictures: runs/closure-7_units.png (``make unit-picture``, the ECO's database
before fill, cells by unit and the clk_core trunk) and runs/closure-7_layout.png
(``make picture``, the filled GDS).
