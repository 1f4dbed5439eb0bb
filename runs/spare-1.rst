spare-1: first tries of the spare cell ECO
==========================================

This run developed the release 1.2 ECO (spare clusters and REVISION from tie
cells) on release 1.1's final database as the clean run exponent-3 built it
(``search_exponent_eco/6_final.odb`` of commit 2b53c15), linked into the
build folder unchanged. It ran ``make spare-synth`` and then
``make spare-route`` with 8 threads on 2026-12-23, twice.

Synthesis of the patched RTL took 32 s. The netlist keeps the four revision
ties (``u_core.u_regs.u_revision.tie_high_0`` and the others) as cells, and
their outputs reach the read multiplexer as signals, not constants.

First try
---------

The log showed a cluster spread over 860 um before any routing::

    eco spare: spare_regs_1 at 687.8 1572.5, 20 cells over 860.6 x 37.8 um, window 871 um2 free

The free-site map took one row for each height, but the SRAM columns split
the core's rows into several at the same height, with their own origins. Site
indices of one segment were read against another's origin. The script now
joins the segments of a height into one row on the core's site grid, with the
gaps between them blocked, and stops if a segment is off that grid or a
height has no row. The run was stopped.

Second try
----------

The ECO completed: 24 REVISION cells, 240 spare cells in 12 clusters, no
repair needed, 24 routed nets unwired and 108 nets routed, 0 violations after
the detailed route, 0 open clock nets after a second pass (release 1.1 needed
the same second pass for 11 clock nets). Slack on the flow's own extraction
stayed at release 1.1's::

    spare_before slow slow: WNS 0.053 ns, TNS 0.0 ns, hold WNS 0.033 ns
    spare_after slow slow: WNS 0.053 ns, TNS 0.0 ns, hold WNS 0.028 ns

Reading that extraction back gave 1,001 warnings such as::

    [WARNING STA-1652] .../spare_after_slow.spef line 192805, pin spare_bist_1_low1:20 not found.

The script had named each tie net after its tie cell (``spare_bist_1_low1``)
and each select net after its gate (``eco_revision_select_1``). A SPEF node
``net:20`` then reads as a pin of the cell of that name, so those nets lost
their parasitics. The nets are now ``spare_UNIT_N_low0_net`` to ``low3_net``,
``spare_UNIT_N_high_net`` and ``eco_revision_select_net_0`` and ``_1``, and
the tighter rule for branch nets (nets that drive leaf buffers, not any clock
buffer) went in at the same time. ``check-spares`` passed on this database
all the same (the tie net names gave notes only).
