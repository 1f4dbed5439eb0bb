repairs-2: the repair ECO of release 1.3
========================================

This run built release 1.3 on release 1.2's final database, the same rebuilt
database as run repairs-1 (a clean clone of commit 793cc75, ``make spare-eco
FLOW_THREADS=8``, 2026-12-24 01:40 to 04:24 UTC). ``make repair-stages
FLOW_THREADS=8`` ran from commit 643d111 (05:36 to 06:11 UTC); sign-off of
``acq_chip_repairs`` (``-j 6 --record``) and the project checks followed.

Patch
-----

The patch writer of commit 643d111 takes a database net for a new one only
when both have the same signature and depend on the same leaves
(``--match-support``), and derives release 1.3's patch over 1,048,576 random
states (``--width``). The patch check, with another seed, passed before any
layout work::

    eco patch: 240 database cells left out (spare_*)
    eco patch: register u_core.u_sequencer.buf_user$_DFF_PN0_ drives eco_repair_net_q9, since the database has a net u_core.buf_user
    eco patch: 10 registers, 156 gates and 166 nets added, 57 inputs reconnected, 136 cells removed (0 of them antenna diodes)
    eco patch: no combinational loop in the patched database
    eco patch: PASS, 10141 register inputs of 84863 cells agree over 1048576 random states

The same patch passed the check at 16,384 and 262,144 states as well. Against
run repairs-1's patch (101 gates added, 87 removed), this one re-derives the
sequencer's next-state cone: release 1.2's synthesis had merged the busy bits
with the clock enables and a state bit, and an accepted COMMAND write, the one
case in which release 1.3's cone differs, comes up in about one random state
in 2^15.

ECO
---

::

    eco repairs: REVISION set to 0x0103, 1 tie pins moved
    eco repairs: 166 cells added, 10 of them registers, 57 inputs reconnected
    eco repairs: 136 cells removed, 136 nets left empty and removed
    eco repairs: 3 registers on core_clk_core stitched between u_core.u_sequencer.search_cycles\[18\]$_DFFE_PN0P_ and u_core.u_sequencer.state\[0\]$_DFF_PN0_
    eco repairs: 3 registers on core_clk_sample stitched between u_core.u_capture.held_word\[55\]$_DFFE_PP_ and u_core.u_capture.packed_samples\[51\]$_DFF_P_
    eco repairs: 4 registers on u_core.capture_clk stitched between u_core.u_capture.u_word_sync.q$_DFF_PN0_ and u_core.u_capture.word_toggle_seen$_DFF_PN0_
    repairs_placed slow slow: WNS 0.053 ns, TNS 0.0 ns, hold WNS -0.040 ns
    eco repairs: repair limited to 431 nets, 55388 held
    [INFO RSZ-0038] Inserted 11 buffers in 7 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco repairs: repair added 12 cells and resized 0:
    eco repairs: 134 routed nets unwired, 315 nets to route
    open clock nets after route 0: 11
    open clock nets after route 1: 0
    repairs_after slow slow: WNS 0.053 ns, TNS 0.0 ns, hold WNS 0.028 ns
    eco slack: slow setup 0.053 ns, hold 0.061 ns
    eco slack: fast setup 1.917 ns, hold 0.033 ns
    eco slack: no negative slack, no last repair

As in run repairs-1, the scan input window left one chain head short of hold
(``gen_twiddle[1].gen_slot[0].out_re_q[1]``, -0.040 ns in the ECO's timing),
and one hold buffer took it to +0.72 ns; the other heads keep +0.06 ns and more
on the pad and wire delay of their paths.

Sign-off
--------

``signoff run signoff/acq_chip_repairs.toml -j 6 --record``, 06:12 to 06:58 UTC::

   SIGNOFF FAIL acq_chip_repairs (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record
   FAIL  routing      5 of 6 items passed, 1053 s
           fail top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 105.000 1952.000 um, ...

``routing`` fails on the ``top_layer`` tool row alone, with the same 44
bond-pad ports as releases 1.0 to 1.2. Its pending row for
``acq_chip_repairs`` was added to signoff/pending while the run went on,
after the run had read the list, so the run counted the row as failed. A
``--only routing`` run with the row in place was started afterwards in its
own output folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``slack``
     - 60 of 60 items. Setup +0.0530 ns (slow, ``func`` and ``bist``), hold
       +0.0611 / +0.1280 / +0.0328 ns (slow, typical, fast), recovery +0.439
       ns, removal +0.886 ns (slow) and +0.228 ns (fast), shift setup +0.373 ns
   * - ``frozen``
     - 7 of 7 items; cells added 181, removed 136, moved 0, resized 0, nets
       rerouted 572, eco_cells_changed 317 (reported, no bar)
   * - ``equiv``, ``structure``, ``crossings``
     - 6 of 6, 6 of 6, 19 of 19
   * - ``drc``, ``lvs``
     - 0 violations (2,623 s), 25 of 25
   * - ``gatesim``, ``bench``, ``mutants``
     - 24 of 24, 17 of 17, 28 of 30 and 17 of 20
   * - ``ir``, ``power``, ``size``
     - 0.289% (3.13 mV), 24.31 mW, 40,466 logic cells

Project checks
--------------

Each check ran on its own with ``make -f signoff/scripts.mk CHECK=...
CHECK_RESULTS=.../repairs_eco SIGNOFF_RUN=build/signoff/acq_chip_repairs
SPARE_FLOPS=24 REVISION_VALUE=0x0103``, not through ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-utilization
     - PASS, 53.99% (854,379 um2) on a square core (ceiling 54.0%)
   * - check-top-layer
     - PASS, no signal wire or via above Metal5, 44 ports on their bond pads
   * - check-trunk
     - PASS, all 828 segments of 28 trunk nets at twice the minimum width
   * - check-spares, check-revision
     - PASS, 12 clusters of 240 cells; REVISION 0x0103 from the ties
   * - check-clock
     - PASS, insertion 3.107 ns and skew 0.453 ns over 4857 sinks
   * - check-idle-power
     - PASS, 9.2% of the combine pass
   * - power-windows
     - PASS, 17 windows; worst drop 0.402% (VDD, pass B), worst supply
       element 25.5%, combine pass 23.0%
   * - check-em
     - PASS, worst Metal1 element 22.8% of the limit (sign-off's workload)
   * - scan-shift-sim
     - PASS, 15 chains; chains 6 to 8 are 373, 376 and 374 cycles, chain 13 140
   * - reset-xcheck, bist-netlist
     - PASS; BIST 117,976 cycles from the command to ``irq``

Hold at the scan chain heads, from an own timing run per corner of the
``shift`` mode with the window constraints and sign-off's SPEF: worst head
+0.06 ns (slow, ``u_peaks.gen_view[0].value[23]``), +0.67 ns (typical),
+0.98 ns (fast).

Hand-off: ``make handoff``, ``make pad-list`` and ``make handoff-check``
(``HANDOFF_RUN=repairs-2``). The first handoff-check failed on the pad list
alone (``pad_list: FAIL, doc/integration.rst row 15 ... 0.56``): six supply pads
now carry 0.01 mA more (pad 15, 0.57 mA; pad 57, 10.39 mA). After the
integration notes' pad tables took the new currents, handoff-check passed:
64 pads, ``func`` setup 0.053 / 1.375 / 1.917 ns and hold 0.061 / 0.128 /
0.033 ns at the slow, typical and fast corners from the physical netlist with
SPEF.

A ``--only routing`` run with the pending row in place, in its own output
folder, gave ``OPEN  routing  5 of 6 items passed`` (``SIGNOFF PARTIAL``).

Not run: a clean release run of release 1.3 (``make signoff`` from an empty
build folder) and the ``--release`` run.
