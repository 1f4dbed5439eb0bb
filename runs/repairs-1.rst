repairs-1: the repair ECO of release 1.3, stopped at sign-off's equiv
=====================================================================

This run built a first layout of release 1.3 on release 1.2's final database.
It is not a release: sign-off found the netlist patch wrong, and the patch
writer still fails its own check (see the end). Releases 1.0 to
1.2 were rebuilt first by ``make spare-eco FLOW_THREADS=8`` in a clean clone of
commit 793cc75 (build folder empty, 2026-12-24 01:40 to 04:24 UTC), whose
inputs of those releases the later commits keep; the scripts that they share
with release 1.3 were changed in ways that leave their output alone, and the
patch writer of commit 0dcd57d gave release 1.1's patch byte for byte. The
checkout's build folder was then linked to that build, and ``make repair-synth
repair-stages FLOW_THREADS=8`` ran from commit 4c55295 with the fix of commit
af3bb0f (04:27 to 05:09 UTC). Sign-off of ``acq_chip_repairs`` and the
project checks that need only the database followed; the checks that need
sign-off's parasitics were not run.

Patch
-----

The netlist patch was derived against a copy of the database on which
REVISION's tie pin had been moved already, with release 1.2's 240 spare cells
left out of the comparison::

    revision trial: eco_revision_mux_0/A1 moved from u_core.u_regs.u_revision.low_0 to u_core.u_regs.u_revision.high_0
    eco patch: 240 database cells left out (spare_*)
    eco patch: register u_core.u_capture.request$_DFF_PN0_ matched by name to u_core.u_capture.request$_DFFE_PN0P_
    eco patch: 10 registers, 101 gates and 111 nets added, 34 inputs reconnected, 87 cells removed (0 of them antenna diodes)

The ten registers are the capture unit's start toggle, its copy of ``run``,
the two synchronizers of the toggle and the packer's copy, and the
sequencer's three clock enables (capture, BIST and the burst buffers' user),
which synthesis had merged with the busy bits while both took the same value.
The capture request keeps its flip-flop. It lost its enable, so synthesis
gives it another type suffix, and the patch writer pairs it by name without
the suffix.

ECO
---

::

    eco repairs: REVISION set to 0x0103, 1 tie pins moved
    eco repairs: 111 cells added, 10 of them registers, 34 inputs reconnected
    eco repairs: 87 cells removed, 87 nets left empty and removed
    eco repairs: 3 registers on core_clk_core stitched between u_core.u_sequencer.engine_hold$_DFF_PN0_ and u_core.u_sequencer.capture_done_event$_DFF_PN0_
    eco repairs: 3 registers on core_clk_sample stitched between u_core.u_capture.held_word\[55\]$_DFFE_PP_ and u_core.u_capture.packed_samples\[51\]$_DFF_P_
    eco repairs: 4 registers on u_core.capture_clk stitched between u_core.u_capture.u_word_sync.q$_DFF_PN0_ and u_core.u_capture.word_toggle_seen$_DFF_PN0_
    eco repairs: clock buffers eco_repair_clock_0 eco_repair_clock_1 eco_repair_clock_2
    repairs_placed slow slow: WNS 0.053 ns, TNS 0.0 ns, hold WNS -0.040 ns
    eco repairs: 21 scan input nets free for hold repair
    eco repairs: repair limited to 315 nets, 55497 held
    [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco repairs: repair added 9 cells and resized 0:
    eco repairs: 74 routed nets unwired, 196 nets to route
    open clock nets after route 0: 11
    open clock nets after route 1: 0
    repairs_after slow slow: WNS 0.053 ns, TNS 0.0 ns, hold WNS 0.028 ns
    eco slack: slow setup 0.053 ns, hold 0.062 ns
    eco slack: fast setup 1.917 ns, hold 0.033 ns
    eco slack: no negative slack, no last repair

The scan input window (minimum input delay 2.0 ns) left one chain head short
of hold, the combiner's ``gen_twiddle[1].gen_slot[0].out_re_q[1]`` at -0.040
ns in the ECO's timing with the release's extracted wires; the hold buffer in
front of it took it to +0.72 ns. The other heads kept +0.06 to +0.77 ns on the
pad and wire delay of their paths. Every new flip-flop went into a chain of
its own clock, in front of a register of its unit, and each group got a copy
of that register's leaf buffer on the same branch net.

The first try of ``repair-route`` stopped at detailed routing: the loop that
collects the scan input paths reused the variable that holds the output
folder (``ODB-0269 Unable to open ... repairs_route_drc.rpt``). Commit af3bb0f
renamed it and the stage ran again from the start with the same patch, with
the same placement and repair.

The project checks that need only the database, on this layout: check-utilization
PASS at 53.99% (854,334 um2, ceiling 54.0%), check-top-layer PASS, check-trunk
PASS (824 segments), check-spares PASS, check-revision PASS (0x0103). The ECO
takes up nearly all of the utilization band that release 1.2 left (53.92%).

A trial of the ECO script on release 1.0's routed database, before release
1.2's was rebuilt, stopped in ``repair_timing`` with ``ODB-0372 Attempt to
disconnect iterm _136265_/A2 of dont_touch net _057768_``, a pin swap across
a held net. The repair now skips pin swaps and gate clones. The trial then
routed clean and was used for nothing else.

Sign-off, stopped
-----------------

``signoff run signoff/acq_chip_repairs.toml -j 6 --record`` on this layout,
stopped after six minutes once these had failed (every other check finished by
then passed, among them ``slack`` 60 of 60, ``frozen`` 7 of 7, ``crossings`` 19
of 19 and ``bench`` 17 of 17)::

   FAIL  structure    fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (eco_repair_59, eco_repair_60), (eco_repair_75)
                      fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": u_core.buf_user
   FAIL  equiv        fail registers: 67 of 5068 registers' next states differ from the synthesised netlist: u_core.buf_reader[0], ...
                      fail loops: only in the final netlist: the loop through eco_repair_net_60, ...
   FAIL  constrained  fail loops/func: 2 arcs, at which the timer cuts a loop, have no set_disable_timing

The patch writer (flow/eco_patch.py) had two faults, both fixed since:

- It took a cached copy of a net whose signature equalled that of a copy still
  being built, which closed combinational loops. It now copies that net's own
  cone (commit f40b055).
- A new register whose output net was named like a database net drove that
  net: the sequencer's new ``buf_user`` flip-flop, which release 1.2's
  synthesis had merged with ``search_busy``, drove ``u_core.buf_user`` beside
  it. It now drives a net of its own, and the ECO script stops when a patch
  net exists already.

With both fixed, release 1.1's patch comes out byte for byte as before.

The patch check
---------------

flow/eco_patch_check.py applies a patch to the database's connections and
compares the random-state signature of every register input with the new
netlist's, with a seed of its own, after a search for combinational loops.
``make repair-patch`` now runs it before any layout work. It passes release
1.1's signed-off patch and fails each faulty patch of release 1.3::

   release 1.1 (search exponent)        PASS, 10121 register inputs of 84523 cells agree over 16384 random states
   writer before commit f40b055         FAIL, the patched database has a combinational loop through 2 nets
   loops fixed, merged net not          FAIL, 43 of 10141 register inputs differ: u_core.u_regs.read_data[0] ...
   both fixed (commit of this record)   FAIL, 4 of 10141 register inputs differ: u_core.u_sequencer.capture_busy,
                                        capture_clock_enable, capture_run, capture_start_event

The last four are wrong matches by signature. Each of those inputs changes
only when a COMMAND write is accepted while the sequencer is idle, which one
random state in about 2^15 gives (the write strobe, a 7-bit address decode,
the command bits and the idle state), so with 16,384 states the writer found
the old and new functions equal under its seed (checked: equal with seed 1,
one state of 16,384 apart with seed 2). With 262,144 states (``--width``) the
writer re-derives 47 register inputs, but the check then finds 27 that differ,
all in the sequencer. Release 1.2's synthesis merged the busy bits with the
clock enables and a state bit (``bist_busy`` stands for the BIST state bit), and
release 1.3 splits them, so registers matched by name no longer play the same
part. A trial that left the busy flip-flops alone and widened the busy bits
in the register file's STATUS read instead gave a patch of 430 gates added
and 521 removed (the read multiplexer's cones), beyond the ECO's goal of 300,
and also failed the check on two read-data bits; it was not kept.

The writer then learned to take a database net only when it depends on the
same leaves as the new one, and to work over 1,048,576 states for release 1.3.
Its patch passed the check at every width, and run repairs-2 (record
runs/repairs-2.rst) built release 1.3 with it.

