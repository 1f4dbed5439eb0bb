revision-trial: REVISION 0x0103 by wiring alone on release 1.2
==============================================================

This trial is not a release. It shows that release 1.2's database can take
a metal-only change: REVISION (register 0x0D) goes from 0x0102 to 0x0103
with no cell added, removed or moved. Bit 0 is read through
``eco_revision_mux_0``, whose A1 input moves from the tie-low net
``u_core.u_regs.u_revision.low_0`` to the tie-high net
``u_core.u_regs.u_revision.high_0``. Only those two nets are routed again.
Every other wire of the database is held where it is.

The start is release 1.2's final database of run spare-3 (``spare_cells_eco/6_final.odb``,
written 03:35 UTC, its GDS at 03:39). A first pass of the same three targets
ran on an earlier write of that database (03:07 UTC), which the release build
then replaced. It gave the same two wires, with the same hashes, and the same
verdicts. The figures below are from the repeat on the final database, whose
checksum was the same before the trial and after sign-off.

Second run, revision-trial-2: Metal2 to Metal4, six masks
---------------------------------------------------------

The first run below took one new wire up to Metal5, so that it changed eight
masks. From commit cdecf04 on, flow/revision_trial.mk holds the scratch route
to Metal2 to Metal4 (``TRIAL_ROUTING_LAYERS``) and pins the trial's thread
count at 4 (``TRIAL_THREADS``), and ``make revision-trial-masks`` counts the
masks that change: flow/revision_masks.py runs KLayout's ``strmxor``
(hierarchical, every layer, a layer missing on one side counted as empty)
between release 1.2's ``6_final.gds`` and the trial's, names each differing
layer from the kit's GDS map, and fails on a mask outside Metal2 to Metal4
and Via1 to Via3.

Run on 2026-12-23 on run spare-3's release 1.2 database (the same
``spare_cells_eco/6_final.odb`` as the first run, sha256 8ae7aec3...):

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict and figures
   * - ``make revision-trial`` (07:59 to about 08:10 UTC)
     - The router ended its 61st iteration with 0 violations (detailed route
       5 min 32 s). ``revision compare: PASS, only the touched nets differ``:
       55,784 of 55,786 nets with the same wire shapes, 0 cells added,
       removed or moved. ``high_0`` 2/4/1 -> 11/13/3 segments, vias and
       patches, on Metal2 to Metal4 (5 Via2, 5 Via3); ``low_0`` 29/18/2 ->
       27/18/2, on Metal2 to Metal4. An earlier run of the same steps under the
       variant name ``revision_trial_m4`` (07:38 to 07:50 UTC, the layers
       and threads given on make's command line) wrote the same ``6_final.odb``,
       ``6_final.def``, ``6_final.v`` and ``6_1_fill.odb`` byte for byte.
   * - ``make revision-trial-masks``
     - PASS: 6 masks changed, Metal2 (83 differences, 1 in fill), Via1 (8),
       Via2 (16), Metal3 (57, 2 in fill), Via3 (7), Metal4 (11). No
       difference on Metal1, Metal5 or any base layer.
   * - The same script on the first run's GDS (kept aside before the rerun)
     - FAIL, as it must: 8 masks changed, ``miss mask Metal5 changed (5
       differences)`` and ``miss mask Via4 changed (2 differences)``. This
       confirms the first run's count of eight masks by XOR: Metal1 did not
       change there either, although Via1 cuts moved, since their Metal1
       enclosures lie within the pins' shapes.
   * - ``make revision-trial-signoff`` (``-j 8``, 08:16 to 08:56 UTC)
     - ``SIGNOFF FAIL``, as in the first run: frozen PASS (base_layers,
       ports, pins, outline 0 changes; cells added, removed, resized, moved
       0; nets_rerouted 2), drc PASS (0 violations, 1,877 s), lvs PASS (25
       of 25, 1,223 s), routing FAIL on ``top_layer`` alone (the same 44
       bond-pad ports). check-top-layer PASS; check-revision PASS, 0x0103
       (with the check of commit da7bdff).
   * - ``make revision-trial-sim``
     - The trial's netlist reads 0x0103 (``revision_trial: PASS, REVISION
       reads 0x0103``); release 1.2's netlist fails the bench, as expected.

The fill changed on Metal2 and Metal3 only near the two nets, on masks that
change anyway. The rest of this record describes the first run, on the
release's layers (Metal2 to Metal5).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Time
   * - ``make revision-trial FLOW_THREADS=4``
     - 13 min 7 s, 04:15 to 04:28 UTC
   * - ``make revision-trial-signoff SIGNOFF_THREADS=4``
       (``signoff run signoff/acq_chip_revision_trial.toml -j 4 --only
       frozen,routing,drc,lvs --out build/signoff/revision_trial``, then
       check-top-layer and check-revision)
     - 36 min 30 s, 04:28 to 05:05 UTC (drc alone 36 min)
   * - ``make revision-trial-sim``
     - 12 s

``revision-trial`` runs these steps:

#. flow/revision_patch.tcl reads REVISION from the tie nets on the 16
   ``eco_revision_mux_*/A1`` pins (0x0102), moves the one pin that differs
   from 0x0103, removes the wires of the two touched nets and writes the
   patched database and DEF. The dont_touch flags of the cell and both nets
   are saved, cleared for the edit (ODB-0369) and set again. On this
   database all three were already clear.
#. flow/revision_route.tcl starts a scratch session from the patched DEF,
   because routing in a session read from the .odb with nets made special
   crashes. It makes every other routed net special, with its shapes as
   special wires (55,736 nets, 756,314 shapes), then runs ``global_route``
   and ``detailed_route``. Only the two touched nets are left to route.
#. flow/revision_splice.py takes the two nets' entries from the scratch DEF
   (47 and 22 lines) and puts them in place of the unrouted entries of the
   patched DEF. It checks that both DEFs have the same vias and the same pins
   on each net.
#. flow/revision_wires.tcl encodes those entries as the two nets' wires in
   the patched database and writes ``6_1_fill.odb``. The DEF written back
   from that database is byte for byte the spliced DEF.
#. flow/check_opens.tcl, then flow/revision_compare.py against the release,
   then the release's own tail: ``do-6_report do-gds`` of the flow with
   ``FLOW_VARIANT=revision_trial``, the seal ring and fill. The comparison
   runs again on the trial's ``6_final.odb``.

The router cannot move the held wires. One to four Metal Spacing markers
(Metal2, at first also Metal3) stayed until its 61st iteration, which ended
with none. The detailed route took 6 min 52 s of the 13 minutes::

    [INFO DRT-0195] Start 61st guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:25:09, elapsed time = 00:06:52, memory = 2234.71 (MB), peak = 2848.20 (MB)
    [INFO ANT-0002] Found 0 net violations.

Nets and wires changed
----------------------

flow/revision_compare.py hashes every net of both databases. The hash covers
the wire's full encoding and every special-wire box, so any changed shape
changes it::

    revision compare: 55786 nets before, 55786 after, 55784 with the same wire shapes and pins
    revision compare: changed nets, segments, vias and patches before -> after, pins moved
      u_core.u_regs.u_revision.high_0: 2/4/1 -> 8/11/2, hash 021d6a5383 -> 46cf077fb0; pins +eco_revision_mux_0/A1
      u_core.u_regs.u_revision.low_0: 29/18/2 -> 27/18/1, hash 8a73dcb19d -> f779197005; pins -eco_revision_mux_0/A1
    revision compare: 134995 cells before, 134995 after, 0 added, removed or moved
    revision compare: PASS, only the touched nets differ
    check_opens: 0 of 55738 routed nets open in .../revision_trial/6_1_fill.odb

The same lines came out for ``6_1_fill.odb`` and for the trial's
``6_final.odb``. The two netlists differ in one line, the A1 connection of
``eco_revision_mux_0``. All 108 changed lines of the two ``6_final.def``
files lie in the two nets' entries.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Segments
     - Vias
     - Patches
     - Wire length (um)
     - Layers
   * - ``high_0``, release 1.2
     - 1
     - 2
     - 4
     - 1
     - 9.5
     - Metal2, Metal3
   * - ``high_0``, trial
     - 2
     - 8
     - 11
     - 2
     - 24.0
     - Metal2 to Metal5
   * - ``low_0``, release 1.2
     - 7
     - 29
     - 18
     - 2
     - 81.3
     - Metal2, Metal3
   * - ``low_0``, trial
     - 6
     - 27
     - 18
     - 1
     - 83.7
     - Metal2 to Metal4

The router took ``high_0`` up to Metal5 to reach ``eco_revision_mux_0``
past the held wires. The trial therefore changes Metal2 to Metal5 and Via1 to
Via4, while no other net's wires move on any layer.

Sign-off
--------

``signoff run`` ended in ``SIGNOFF FAIL``, on routing's ``top_layer`` item
alone. frozen, drc and lvs passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Report lines
   * - frozen (against release 1.2's ``6_final.odb``)
     - PASS, 240 s
     - base_layers, ports, pins and outline: 0 changes each. cells_added 0,
       cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2.
   * - routing
     - FAIL, 729 s
     - inside, opens (0 of 55,782 signal nets open), rules (0 violations),
       shorts and top_supply_layer pass. ``top_layer``: "44 nets above Metal5:
       clk_core on TopMetal2 at 105.000 1952.000 um, ... and 39 more".
   * - drc
     - PASS, 2,179 s
     - 0 shapes of the database missing from the GDS, 0 cells differ, "ran 863
       KLayout rules, density", drc_violations 0. The 765 Pad.fR markers where
       a bond pad meets its I/O cell are not counted, as on every level.
   * - lvs
     - PASS, 1,267 s
     - 25 of 25 items: 0 opens, 0 shorts, 0 port faults, "compared 134995
       instances, 56308 nets and 48 ports".
   * - check-top-layer
     - PASS
     - "no signal wire or via above Metal5 in 55782 nets, 44 ports pinned on
       their bond pads"
   * - check-revision (``REVISION_VALUE=0x0103``)
     - PASS
     - "REVISION reads 0x0103 from the ties, 0x0103 expected";
       ``tie_high_0`` fanout 2, ``tie_low_0`` fanout 6.

``top_layer`` fails on every level of this chip for the same reason: each of
the 44 signal ports has its only pin on its bond pad on TopMetal2. The new
wires stay on Metal2 to Metal5, and check-top-layer, which stands in for the
item, passes. No pending row was written for this configuration, so the
verdict is FAIL and not OPEN.

Simulation
----------

tests/revision_trial/run.sh compiles a final netlist with the kit's cell
models in Icarus (flip-flop outputs delayed by 0.1 ns, as in the scan shift
simulation), resets the chip and reads ID and then REVISION twice over SPI in
mode 0. The trial's netlist reads 0x0103. Release 1.2's netlist fails the same
bench::

    revision_trial: ID read 0x41435108
    revision_trial: REVISION read 0x00000103, expected 0x00000103
    revision_trial: REVISION read 0x00000103, expected 0x00000103
    REVISION PASS

    revision_trial: REVISION read 0x00000102, expected 0x00000103
    revision_trial: REVISION read 0x00000102, expected 0x00000103
    REVISION FAIL
    revision-trial-sim: release 1.2's netlist fails the bench, as expected

Failed or not checked
---------------------

* Only frozen, routing, drc and lvs were run. Timing, antenna, IR and the
  function checks were left out. The two nets are tie nets, and
  ``check_antennas`` found no violation on them in the scratch session and
  in the trial database.
* The configuration uses release 1.2's design and synthesis, which read
  0x0102, so bench, gatesim, equiv and rtl can only fail on bit 0 of
  REVISION. The trial has no RTL patch of its own; its REVISION read is
  checked by the netlist simulation above, and nothing else of its function.
* The simulation reads only ID and REVISION. The full testbench was not run
  on the trial's netlist.
* The dont_touch handling of flow/revision_patch.tcl was not exercised,
  because the cell and both nets had no dont_touch flag.
* In the first run the router took the new wires up to Metal5, so that run
  changed eight masks (Metal2 to Metal5, Via1 to Via4); the second run
  above, on Metal2 to Metal4, changes six. A second try held the scratch
  session's routing to Metal2 and Metal3 (06:22 UTC), so that four masks
  would do. The router stopped after 63 iterations with one marker left::

      violation type: Metal Spacing
      	srcs: net:eco_revision_select_net_0 net:u_core.u_regs.u_revision.low_0
      	bbox = (1576.4200, 1626.1400) - (1576.6000, 1626.3400) on Layer Metal2

  flow/revision_route.tcl had gone on to splice that wiring. It now stops on
  any marker in the router's report, and did so when the Metal2 and Metal3
  route was run again alone (``revision trial: the router left 1
  violations``). The first run kept the release's routing layers:
  ``make revision-trial FLOW_THREADS=4`` with the stop in place (06:34 to
  06:48 UTC, on the repeat of run spare-3, whose database equals spare-3's)
  wrote a ``6_final.odb``, ``6_final.def`` and ``6_final.v`` byte for byte
  those that sign-off judged above, so its verdicts stand for it. Fewer masks
  would need more room around ``eco_revision_mux_0`` on Metal2, for example
  a spare tie-high net nearer to it.
* The held-wire route worked on its first run, so the fallback, an
  incremental route in which the router may move neighbours, was not needed.
  The same two wires (same hashes) came out on an intermediate database of
  release 1.2, on the earlier write and on the final database.
