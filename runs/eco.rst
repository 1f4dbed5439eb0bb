eco: repair on the routed database in passes
============================================

Run closure's ECO (commit ce0d9c8) took the routed layout from setup -0.471 ns
and hold -0.268 ns to -2.098 and -0.774 ns with the flow's extraction, and to
-3.356 and -0.756 ns at sign-off. It also left four clk_core trunk nets open.
This record follows the ECO trials on the same routed database (run closure,
``build/flow/results/.../closure``) that led to the flow of commit 9aeccf5.
Each trial ran ``flow/eco.tcl`` on 4 threads next to other runs.

Causes
------

New nets had no wire. The timer took every wire from the SPEF of the
extraction, and a net that the repair made or changed had none, so the repair
saw a fanout buffer before 19 loads as met. Routed, its net read 821 fF and
the path to BANK3's A_DIN missed by 3.356 ns. The ECO now estimates every net
from its placement first (``estimate_parasitics -placement``) and then reads
the SPEF, which replaces the estimate of each net it holds. A net that the
repair makes or changes gets a Steiner estimate.

The placer moved thousands of cells. Legalizing the new buffers moved
neighbours, so 3,020 nets counted as touched, trunk nets on their
non-default rule among them. The incremental global route of those nets
had not ended after 30 minutes (it sat in maze routing, and gave up the
rule on ``clknet_2_3_0_core_clk_core``) and the trial was stopped. The ECO now
holds every cell that the repair left unchanged as LOCKED while
``detailed_placement`` runs, and sets it back to PLACED after.

The router breaks trunk nets that the ECO did not touch. In every trial the
detailed route ended with no marker but left six to eight clk_core trunk nets
open, as in run closure. ``flow/net_opens.tcl`` finds them (wires, vias and pin
shapes joined by touch on each layer), the ECO takes their wires away and
routes them again on their guides, and the ECO target fails if any routed
net of the final database is open (``flow/check_opens.tcl``). On run closure's
ECO layout the check finds the four open nets that sign-off found::

   open: clknet_2_2_0_core_clk_core: 1 pins apart, u_core.u_regs_gate.gate/CLK does not reach clkbuf_2_2_0_core_clk_core/X
   open: net10887: 2 pins apart, clock_delay10936/A does not reach wire10888/X
   open: net10885: 1 pins apart, clkbuf_leaf_15_core_clk_core/A does not reach max_length10886/X
   open: clknet_0_core_clk_core: 4 pins apart, clkbuf_2_3_0_core_clk_core/A does not reach clkbuf_0_core_clk_core/X

and none on the routed layout before the ECO.

One pass leaves misses. After the first pass the BANK0 read path still
missed, because the SRAM clock advance had stopped after four delay cells,
and hold at the CODE and WORK SRAM inputs had moved by up to 0.14 ns in the
reroute. A second pass repairs on the first pass's extraction, and the advance
may now take up to eight cells while the macro's inputs keep 0.3 ns.

Trials
------

Flow's extraction at the slow corner, both corners repaired, margins 0.15 ns
(setup) and 0.08 ns (hold)::

   eco_before slow slow: WNS -0.471 ns, TNS -3.1 ns, hold WNS -0.268 ns
   legalized the ECO's cells around 53984 held cells
   eco_repaired slow slow: WNS 0.140 ns, TNS 0.0 ns, hold WNS 0.080 ns
   rerouting 691 touched nets
   open clock nets after route 0: 6
   open clock nets after route 1: 0
   eco_after slow slow: WNS -0.396 ns, TNS -0.7 ns, hold WNS -0.063 ns

   eco2_before slow slow: WNS -0.396 ns, TNS -0.7 ns, hold WNS -0.063 ns
   eco2_repaired slow slow: WNS 0.149 ns, TNS 0.0 ns, hold WNS 0.080 ns
   rerouting 169 touched nets
   open clock nets after route 0: 8
   open clock nets after route 1: 0
   eco2_after slow slow: WNS 0.142 ns, TNS 0.0 ns, hold WNS 0.071 ns

.. list-table::
   :header-rows: 1

   * - Trial
     - Touched nets
     - Antenna rounds (nets)
     - Setup, hold after (ns)
     - Wall time
   * - run closure's ECO (ce0d9c8)
     - 2,242
     - 126, 34, 4, 1, 0
     - -2.098, -0.774
     - 42 min on 8 threads
   * - one pass, cells free
     - 3,020
     - not reached
     - stopped in global route after 30 min
     -
   * - pass 1, cells held
     - 691
     - 89, 15, 6, 0
     - -0.396, -0.063
     - 48 min
   * - pass 2 on pass 1
     - 169
     - 25, 1, 0
     - +0.142, +0.071
     - 38 min

The incremental global route took seconds in both passes and ended with no
overflow. The first pass's repair inserted 255 buffers for slew, capacitance
and fanout, resized 69 cells and added 113 hold buffers; the second inserted
102, resized 7 and added 95.

Partial sign-off of pass 2
--------------------------

``signoff run`` with a copy of the configuration pointing at the second-pass
database (checks slack, clocks, electrical, parasitics, routing, antenna,
placement, structure, power and IR, 4 threads, commit 2433a44's flow) found
what the flow's extraction had not shown::

   fail setup/func/slow_1p08V_125C: -0.58716 ns (at least 0), u_core.buf_reader[0]$_DFFE_PN0P_/Q to u_core.u_buf0.macro/A_ADDR[5]; 64 of 12618 endpoints miss
   fail slew/func/slow_1p08V_125C: 194 pins over; worst wire6530/A 8.3 ns (at most 2.507), _099985_/Y 8.275 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 223 pins over; worst u_core.u_work0.macro/A_DOUT[23] 434.3 fF (at most 64)
   fail rules/Short/Metal2: 2 ... core_clk_core and inst:pad_clk_core at 319.960 1951.790 um

The worst nets ran from the FFT's address logic into the channel between BUF0
and BUF1 round the core's north edge, 2,245 um of wire for a 567 um span, and
both passes' repair had left them, since it estimates a net that it buffers
from its Steiner tree. That led to the strong drivers on long routed nets of
commit 20f99ec. Parasitics, power, IR, placement and structure passed; clocks
failed on the old clock tree of run closure, which these trials kept.

Clock trim and bus nets (trials on run closure-2)
-------------------------------------------------

Run closure-2's routed tree reached clk_core's sinks from 2.565 to 3.421 ns at
sign-off's slow corner (check-clock, which now also lists the earliest sinks
and the flip-flops' own span), and the SRAM clock advance took BANK0 to 2.196
ns. ``flow/clock_trim.tcl`` (commit 92e1e6c) trims that on the extracted
wires, and the long-net drivers now reach bus nets. Three trials of pass 1 ran
on closure-2's finish database (its ``final/6_final.odb``), on 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Ended
     - Cause and change
   * - trim edits ahead of the incremental route
     - ``GRT-0703`` in ``repair_timing``
     - the trim also removed the tree builder's dummy loads (``clkload*``,
       no output net), which it now keeps; and a variable of the trim hid
       the ECO's note of each net's pins, so every wire was taken off
   * - the same, note kept
     - ``GRT-0703`` in ``repair_timing`` again, after 450 long nets were driven
     - the error is raised where the global router merges two nets' routes
       and finds no segment at the pin; the repair's buffer removal is the
       merge. ``repair_timing`` now runs with ``-skip_buffer_removal``, which
       also keeps the drivers and delay cells placed before it
   * - trim additions after the route starts, no buffer removal
     - pass 1 reached routing: repaired estimate +0.151 ns setup, +0.080 ns
       hold at the slow corner (from -2.519 and -0.126 ns, read at the
       slow corner's 1.12 times the capacitance)
     - stopped during the antenna rounds, once run closure-3 had passed it

The first pass of the trim found 4,752 of 4,831 sinks inside its window of
2.604 to 3.054 ns. It put one delay cell ahead of three early leaves (BANK0's
dout and two capture leaves, 2.567 to 2.574 ns), removed two balancing cells
above late engine leaves, and drove the feeds of nine far-register leaves that
took their input with 0.50 to 0.73 ns of slew. Thirty-one sinks stayed late,
among them 20 of BANK2's dout registers at 3.21 to 3.25 ns, whose leaves had no
balancing cell above them and a full net one level up; commit 09c5318 lets a
late leaf take its input up to three buffers higher. The long-net drivers took
450 nets where closure-2's took 109: closure-2's ECO had looked each net up by
the timer's name, which escapes a bus bit's brackets, and passed over every bus
net.

Trials on run closure-3's third pass
------------------------------------

Both ran ``flow/eco.tcl`` without its extraction session, reading the
extraction that the fourth-pass trial of runs/closure-3.rst had written of
closure-3's third-pass database, on 4 threads beside other runs, with results
in folders of their own.

Commit 7ced3a4 (feed buffer in the trim; ``repair_design`` with 10% slew and
capacitance margins and without ``sg13g2_buf_1``), a whole pass. The trim moved
five of BANK2's dout leaves onto the gate's drive net, which then held seven
loads, and hung a ``sg13g2_buf_16`` (``clock_trim_feed_eco4_1``, placed at
1830, 930 um, the centre of its leaves) on the last place for the other six.
It estimated the moved sinks at 2.86 to 2.89 ns; the extraction put them at
3.17 to 3.18 ns, since the new net runs about 500 um from the gate's driver.
The repair at 10% margin found 34 slew, 3 fanout and 54 capacitance pins and
put in 18 buffers. By the flow's extraction at the slow corner's 1.12 times
the capacitance::

   eco4_before slow slow: WNS -0.077 ns, TNS -0.1 ns, hold WNS 0.058 ns
   eco4_repaired slow slow: WNS 0.153 ns, TNS 0.0 ns, hold WNS 0.082 ns
   eco4_after slow slow: WNS 0.052 ns, TNS 0.0 ns, hold WNS 0.059 ns

Slew was over on 5 pins (``A_BIST_MEN`` of BANK0 at 0.62 ns, ``A_DIN[16]`` and
``A_DIN[48]`` of BANK1 and ``A_DIN[24]`` of BANK2 and BANK3 at 0.60 ns, against
0.595 ns), capacitance on 1 (``u_core.u_code.dout[56]`` Q, 0.31 pF against
0.30 pF) and fanout on 2 outputs whose count includes antenna diodes. The trial
of commit 8a06009 had left 18, 2 and 1. check-clock, run on the trial's database
with its slow extraction in place of sign-off's: insertion 3.183 ns, skew 0.498
ns late and 0.450 ns early (PASS; closure-3 at sign-off: 3.300 and 0.626 ns).

Commit 4ab6dc6 (a buffer beside each slow SRAM input pin; pins within 10% of
the limit taken too), on the database of the trial above, up to the ECO's
insertions: 22 SRAM inputs found within 10% of the limit, 27 buffers placed, no
error. The trim made no edit: its window held 4,807 of 4,831 sinks, and the
BANK2 dout registers at 3.18 ns had no balancing cell above them and no net
with room up to three levels higher.

Fifth-pass trial on run closure-5
---------------------------------

Run closure-5's sign-off left 7 slew and 5 capacitance pins over, all behind
two ``sg13g2_buf_2`` fanout buffers that the fourth pass's ``repair_design``
had put beside two ``sg13g2_buf_8`` long-net drivers (runs/closure-5.rst). The
repair counted the antenna diodes on those nets as loads; sign-off sets them
aside and gave each buffer 8 loads. ``flow/eco.tcl`` with the ECO's fix (nets
over the fanout limit only with their antenna diodes are marked do-not-touch
for ``repair_design`` and released after it) ran as pass 5 on the run's
fourth-pass database, on 4 threads beside sign-off, with its results in a
folder of its own, from 14:56 to 15:58 UTC::

   eco5_before slow slow: WNS 0.153 ns, TNS 0.0 ns, hold WNS 0.079 ns
   left 2 nets out of repair_design, over the fanout limit only with their antenna diodes
   drove 5 long routed nets from a buffer beside their driver
   [INFO RSZ-0036] Found 43 capacitance violations.
   [INFO RSZ-0038] Inserted 3 buffers in 43 nets.
   eco5_repaired slow slow: WNS 0.153 ns, TNS 0.0 ns, hold WNS 0.085 ns
   rerouting 4 touched nets
   eco5_after slow slow: WNS 0.111 ns, TNS 0.0 ns, hold WNS 0.085 ns

The repair found no fanout miss, and after the reroute the flow's report had no
slew and no capacitance pin over (fanout 3, counted with antenna diodes). One
antenna miss stayed after the five antenna rounds: ``net13608``, a net of the
pass, at ``eco_load12195/A``, cumulative Metal3 area ratio 263.6 against 200
(``check_antennas -verbose`` on the trial's database); each round put in two
more diodes without mending it. The net is driven by ``wire13609``, a
``sg13g2_buf_16`` of the pass's repair at (2257, 2000) um, and runs to three
SRAM-input buffers, ``eco_load12195`` at (2291, 2476) and two 1.5 mm to the
west; the ten diodes on the side of ``eco_load12195`` stand 150 to 180 um east
of it, at x = 2439 to 2472 um, where the placer found room, and do not sit on
the wire that the gate sees. Sign-off's antenna check would count it. The
trial's database was not signed off, and the fix has not run in a full run.

Smaller drivers: first-pass trial on run closure-5
--------------------------------------------------

Run closure-5 ended with its cells at 54.01% of the core, 118 um2 above the
utilization band; its four passes had added 27,407 um2, 8,833 of them long-net
drivers and 6,387 SRAM-input buffers (runs/closure-5.rst). A probe read, on
closure-5's finished database with the first pass's extraction, each net that
the pass would take: of the 269 nets driven by standard cells (nets to SRAM
inputs among them), 220 stood at or below 0.6 pF at the slow corner, median
0.454 pF and worst 1.359 pF; the 182 SRAM outputs stood at 0.065 to 0.305 pF.
Commit cb8b5cd gives a long net a ``sg13g2_buf_4`` (limit 1.2 pF) where it
reads at most 0.6 pF and its driver keeps at least 0.3 ns of setup slack, and
the buffer beside a slow SRAM input becomes a ``sg13g2_buf_2`` (limit 0.6 pF,
for a net of a few microns). It ran as the first pass on closure-5's finished
database, on 6 threads beside the next run's synthesis, from 17:24 to
18:23 UTC, against closure-5's own first pass on 8 threads::

                                      closure-5 pass 1    trial
   long-net drivers                   386                 386 (69 buf_8, 317 buf_4)
   SRAM-input buffers                 429                 429 (buf_2)
   repair_design buffers              40                  14
   hold buffers                       108                 110
   antenna diodes                     401                 589
   eco1_repaired WNS / hold (ns)      0.151 / 0.081       0.151 / 0.080
   eco1_after WNS / hold (ns)         -0.084 / -0.043     -0.088 / -0.013
   slew / capacitance pins after      55 / 47             45 / 35
   standard-cell area after (um2)     849,557             846,405

Cell area by kind against the finished database, in um2 (closure-5's pass 1,
then the trial): long-net drivers 7,454 and 6,229, SRAM-input buffers 6,227 and
3,892, hold buffers 4,850 and 4,507, antenna diodes 2,183 and 3,206. The
smaller gate of the ``sg13g2_buf_2`` raises the antenna ratio of the long net
that ends on it, and the first antenna round found 176 pin misses (closure-5:
142) and put in 452 diodes (258); five rounds ended at none. The slew and
capacitance pins after the pass are for the next pass to take, as in
closure-5. The trial went on through passes 2 to 4 on its own databases (on
6 threads, 18:24 to 19:25 UTC); run closure-6, the next clean-checkout run on
this commit, gave the same figures in every pass (runs/closure-6.rst).
The trial's flow figures after each pass::

   eco2_after slow slow: WNS 0.054 ns, TNS 0.0 ns, hold WNS 0.034 ns   (slew 0, capacitance 2)
   eco3_after slow slow: WNS 0.052 ns, TNS 0.0 ns, hold WNS 0.034 ns   (slew 0, capacitance 0)
   eco4_after slow slow: WNS 0.054 ns, TNS 0.0 ns, hold WNS 0.033 ns   (slew 0, capacitance 0)

On its fourth-pass database no signal net had more than 8 loads with antenna
diodes aside, and 62 nets were over 8 only with them (a probe of the loads of
every net).

Its cells after the third pass stood at 848,216 um2 (closure-5 at sign-off:
854,646 um2), with antenna diodes at 600 cells and 3,266 um2.

Trunk wires held fixed: first-pass trial on run closure-6
---------------------------------------------------------

Run closure-6's check-trunk failed on two segments of the trunk net
``clock_gate_feed_net10912``, whose access to its driver the ECO's detailed
routes had moved from x = 2209.44 um (route stage) to 2207.04 um, beside the Q
pin of an abutting register (runs/closure-6.rst). A trial copy of
``flow/eco.tcl`` rewrote every clk_core trunk net's wire as FIXED before each
of the ECO's detailed routes and as ROUTED after it (with the wire reader and
writer of ``flow/trunk_widen.tcl``), so that the router could not move them.
It ran as the first pass on closure-6's finished database, on 8 threads, from
21:42 to 22:08 UTC::

   trunk wires FIXED: 28 nets
   [INFO ANT-0002] Found 122 net violations.
   trunk wires FIXED: 21 nets
   [INFO ANT-0002] Found 31 net violations.
   trunk wires FIXED: 27 nets
   [INFO ANT-0002] Found 6 net violations.
   trunk wires FIXED: 28 nets
   [INFO ANT-0002] Found 0 net violations.
   open clock nets after route 0: 0
   eco1_after slow slow: WNS -0.082 ns, TNS -0.6 ns, hold WNS -0.002 ns

The pass took 26 minutes (closure-6's first pass: 51), needed three antenna
rounds (five), left no clock net open (eight), and kept the access at
x = 2209.44 um; setup and hold after it were close to closure-6's first pass
(-0.088 and -0.013 ns). The antenna repair took the wires off 7 trunk nets in its first
round and 1 in its second, which the next routes routed as other nets. The
trunk widening on the pass's database then failed::

   trunk_widen:   18 s  28 trunk nets from pad_clk_core, 713 segments under the rule's width
   trunk_widen:   22 s  24 trunk segments crowd a supply wire among 58880 supply boxes, 28 paths kept
   trunk_widen:   34 s  378 signal nets crowd the widened trunk
   trunk_widen:  136 s  routed 378 nets, 2987 router markers
   trunk_widen:  247 s  repair step at cost 8: 749 router markers
   [ERROR DRT-1231] Pin max_length10885/X does not have access point

On closure-6's fourth-pass database the same step found 96 segments under the
rule's width and 2 crowding signal nets. A probe counted the trunk's wire
paths that carry the non-default rule: 861 of 1,149 on the route stage's
database and 518 of 1,406 after the trial's pass. Rewriting the trunk's wires
to FIXED and back to ROUTED alone, on the route stage's database, kept all 861.
A second trial (22:21 to 22:46 UTC) also wrote each trunk wire back after every
detailed route as it was before it, and gave the same first pass, the same 518
rule paths and the same 713 narrow segments at the widening. Per net, 21 trunk
nets kept their paths and rules, and 7 had no rule path left (among them
``net10884``, 194 rule paths at the route stage, and
``clknet_2_0_0_core_clk_core``, 114): as many as the trunk nets whose wires the
first antenna round took off (the next route found 21 of 28 with a wire), which
that route then routed without the rule; the names were not matched one by one. Holding the wires fixed therefore needs the rule kept on the nets that
the antenna repair reroutes, which was not tried. The change was not taken into
the flow.

Trunk widening moves a whole straight run: trial on run closure-6
------------------------------------------------------------------

The widening's router left one Metal Spacing marker between
``clock_gate_feed_net10912`` and the rerouted ``u_core.code_dout[37]``, at
(2206.66, 1994.36) to (2206.84, 1994.435) um on Metal2: a corner of the
widened 0.4 um jog at x = 2207.04 um, diagonal to the Q pin's access. The move
off a marker had refused it twice over: it asked for a marker beside a
segment, not at its corner, and the jog continued the wide path from the
Metal2 to Metal3 via at y = 1986.6 um as a path of its own, so the move would
have split the straight run. ``flow/trunk_widen.tcl`` now accepts a marker
beside a segment or at its corner, and moves every stretch of the net on the
centre line that reaches the segment, with the vias on it; the other refusals
and the clearance check (over the whole run) stay. On closure-6's fourth-pass
database (4 threads, 23:16 to 23:20 UTC)::

   trunk_widen:  152 s  repair step at cost 64: 1 router markers
   trunk_widen:  168 s  1 trunk segments moved off router markers, 0 kept: 0 paths kept at their routed width
   trunk_widen:  240 s  router markers in the windows: 12 before, 0 after, 0 new, 12 gone
   check_trunk: PASS, all 815 segments of 28 trunk nets at twice the minimum width or wider
   check_opens: 0 of 55587 routed nets open

The run from y = 1986.6 to 1994.16 um moved 0.1 um to x = 2207.14 um, the
via with it, and the Metal3 path to the via grew by 0.1 um. closure-6's own
widening had kept both paths at 0.2 um (check-trunk: 2 of 815 narrow). DRC and
LVS did not run on the trial database; the next clean run carries the change.

Not checked here
----------------

These figures come from the flow's own extraction at the slow corner, read at
the nominal capacitance; sign-off reads that corner at 1.12 times (found later,
runs/closure-2.rst). Sign-off ran on the second-pass database in part, above;
DRC and LVS did not run on the trial databases. The trunk widening and the open-net check
ran after each trial, but no DRC did.
