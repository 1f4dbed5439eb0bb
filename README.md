# Ilmenau-ACQ

Ilmenau-ACQ is a snapshot GNSS acquisition chip in IHP SG13G2. A host wakes it
over SPI, it captures 16 ms of 2-bit I/Q samples from the RF front end, searches
one GPS L1 C/A or BeiDou B1I satellite at one coarse Doppler bin, and reports
code phase, Doppler sub-bin and data-bit alignment in an eight-entry peak list.
The core runs at 106 MHz, holds 40,295 logic cells (run closure-7's netlist) and
13 SRAM macros, and is implemented flat in a 64-pad ring. Its headline target
is supply electromigration, derated for 125 C and 15 years.

![Cells by unit and the clk_core trunk, run repairs-2 (release 1.3)](runs/repairs-2_units.png)

Release 1.3's routed database from run repairs-2 is in
runs/repairs-2_units.png and, filled, runs/repairs-2_layout.png. Release 1.2's
routed database from its clean release run spare-4 is in
runs/spare-4_units.png (`make unit-picture`; the spare clusters and the
REVISION cells are among the cells with no unit, in black) and, filled,
runs/spare-4_layout.png (`make picture`; byte for byte the picture of the
development run spare-3). Release 1.1's run exponent-3 is in runs/exponent-3_units.png
and runs/exponent-3_layout.png, release 1.0's (run closure-7) as described
below.

Release 1.0's floorplan, which both ECOs keep, is as follows. The SRAMs stand
in two columns against the west and east core edges, their pins facing 80 um
channels. The engine (FFT, correlator and
code generator) fills the north half of the central column and the combiner the
south half, with the control logic and the BIST between them. The capture unit
lies along the west edge of the column's north half, towards the front-end pads
and the burst buffers. The clk_core trunk (red) runs from its pad on the west
side, through a buffer at the core edge, to the clock gates at the centre and
along the channels. Run closure-7's pictures are runs/closure-7_units.png and
runs/closure-7_layout.png.

## Status

Release 1.3 is the current design: release 1.2 with two repairs of its RTL
(a capture restarted with `clk_sample` held, and a start in the cycle after an
operation's end), a scan tester window, and REVISION 0x0103, made as an ECO on
release 1.2's final routed database. No release is signed off yet. On the
layouts of run repairs-3, sign-off left one item open on all four, `top_layer`,
a row of the tool. Release
1.3's clean release run repairs-3 on commit c24be11 rebuilt releases 1.0 to
1.3 from an empty build folder. Its sign-off ended `SIGNOFF OPEN` on the
`top_layer` row alone (28 checks pass), the `--release` run ended `SIGNOFF
FAIL` on that row alone (29 checks pass), and every project check passes
(record runs/repairs-3.rst). The latest build, run antenna-2 (commit d5c9096,
record runs/antenna-2.rst), rebuilt releases 1.0 to 1.3 from an empty build
folder with the TopVia2 fix and the SRAM antenna model below; its sign-off of
release 1.3 ended `SIGNOFF FAIL` on `antenna` (one clock net) and `electrical`
(one SRAM output pin), beside the `top_layer` row.

Two layout faults that sign-off does not show were found after run repairs-3,
and two project checks now stand in for what sign-off leaves out:

- TopVia2 in the east and west VDD pads. pdngen's ring join put a TopVia2 array
  over the own TopMetal2 supply pin of `pad_vdd_0`, `pad_vdd_1` and
  `pad_vdd_4`, whose cuts overlap the pad's own (TV2.a and TV2.b of the kit's
  decks). Sign-off's `drc` reads no cut inside a pad. flow/pad_straps.tcl now
  removes every such array (commit 4474233; record runs/pad-vias-1.rst, where
  the kit's decks found 1,092 TV2.a and 2,000 TV2.b markers in the pad ring
  before and none after). `check-pad-drc` runs the kit's main deck and extra
  rules on the pad ring cut out of the final GDS; on release 1.0's GDS of
  run pad-vias-2 (finish stage, flow of commit 520e1dc, check of commit
  f982073) it counts no marker, and no TV2 marker is left. On release 1.3's GDS of run antenna-2 it passes as
  well, with no TV2 marker.
- Antennas on nets into the SRAMs. Each SRAM input's own wiring up to its
  gates takes up to 70.25 of the 200 of the technology LEF's cumulative limit
  (the input's ANTENNAMAXAREACAR), which `check_antennas` and
  `repair_antennas` do not count, and the kit's antenna deck counts a driver
  that only a higher metal joins. The flow reads the SRAMs from run-time
  copies of their LEFs whose input gate areas are scaled by (200 - own ratio)
  / 200 (commit 114a53b; design specification, Project checks), so that the
  route's and the ECOs' antenna repair and sign-off's `antenna` count the
  whole ratio. `check-antenna-strict` runs a copy of the kit's deck, made at
  run time, that counts a diode or driver only from the metal that joins it,
  on the whole GDS. On release 1.0's route-stage GDS it failed in run
  pad-vias-2 (flow of commit 520e1dc) on one gate inside the CODE SRAM, at
  242.7 after Metal4 against 200, and passes in run antenna-2 (commit
  d5c9096): no SRAM gate over 200, one logic gate at 200.05, where a ratio up
  to 220 may stand. On release 1.3's GDS of run antenna-2 it fails on one
  clock buffer input alone, at 223.48: no SRAM gate over 200. Release 1.3's sign-off in run
  antenna-2 failed `antenna` on one clock net, `clknet_2_3_0_core_clk_core`,
  at 223.22 on Metal3 against 200: the ECO routed open clock nets again after
  its antenna rounds. Commit cf04523 repeats the rounds after each such
  route; run alone on run antenna-2's release 1.2 database, it left no
  antenna violation, but no layout was built with it to GDS, nor signed off.
  A diode beside every SRAM input (run antenna-1, record runs/antenna-1.rst)
  filled the SRAM channels so that release 1.0's ECO did not converge, and
  was taken out again. This item stays open.

Both checks run beside the other project checks in `make signoff` and the
`signoff-1.x` targets, which end with a failure for as long as one of them
fails. Run antenna-2 signed off release 1.3 alone; its filled layout is
runs/antenna-2_layout.png. Its sign-off also failed `electrical` on one pin:
`u_core.u_buf0.macro/A_DOUT[51]` drives 69.27 fF at the slow corner against
64, over 257 um of unbuffered wire to its register; no ECO repairs it yet.

The `top_layer` item stands in signoff/pending for each level (`acq_chip`,
`acq_chip_eco`, `acq_chip_spare` and `acq_chip_repairs`) with its cause: the
tool counts the 44 signal ports as nets on TopMetal2 because each port's only
pin is its bond pad. check-top-layer stands in (no signal wire or via above
Metal5, 44 ports on their bond pads) and passes. The tool's routing help says
that ports count towards this limit, which the locked limits set at Metal5 for
a die whose ports can only stand on TopMetal2 bond pads. It was tried again
with signoff 1.6d on the layouts of runs closure-3, closure-6, closure-7,
exponent-3, spare-3, spare-4, repairs-2, repairs-3 and antenna-2 with the same
result.

IR drop and supply electromigration, the headline, meet their limits with wide
margins on every release: over all 17 power windows the worst drop is about
0.4% of VDD at 1.25 times the power, and the worst supply element carries
about a quarter of its LEF limit at 1.25 times the current, against the 60%
that the requirements allow for 125 C and 15 years.

The RTL of release 1.0 is frozen at commit 9d4b003 (`git log -1 -- rtl`), and
its flow and database stay as they are: `make signoff-1.0` rebuilds them and
signs them off as before, and `make signoff-1.1` and `make signoff-1.2` do the
same for releases 1.1 and 1.2; `make signoff` builds and signs off release
1.3. No ECO changes a file in rtl/, tb/, model/ or tests/cases/. Their RTL,
bench and document changes are the patch sets in eco/search_exponent/
(release 1.1), eco/spare_cells/ (release 1.2) and eco/repairs/ (release 1.3),
each applied on top of the ones before, which make applies to copies in the
build folder. The outline is that of release 1.0: a core of 2271.84 x
2271.78 um (5,161,121 um2) in a die of 3150 x 3150 um (9,922,500 um2), set
from 52% utilization of the area that the SRAMs and their 30 um halos leave
(doc/plan.rst, Core size).

CI runs `make test`: for release 1.0 the bench, coverage and mutants under
`acq_chip` and the flow through global placement with its checks and early
sign-off; for release 1.1 the patched model's self-test and the patched bench,
coverage and mutants under `acq_chip_eco`; for release 1.2 the patched bench,
coverage and mutants under `acq_chip_spare`; for release 1.3 the unit benches
on the patched RTL (`make repair-unit`) and the patched bench, coverage and
mutants under `acq_chip_repairs`. No layout of a later release is built in CI.
`make check-cases` runs check-antenna-strict and check-pad-drc on small layouts
written by tests/cases, each of which must fail or pass as its case says.

## Release 1.3

Release 1.3 is release 1.2 with three repairs and REVISION 0x0103, made as an
ECO on release 1.2's final routed database by run repairs-2 (commit 643d111;
record runs/repairs-2.rst), and is not signed off: sign-off leaves the
`top_layer` tool row open. Its clean release run repairs-3 (commit c24be11,
record runs/repairs-3.rst) rebuilt it from an empty build folder with the
same sign-off figures and the same layout picture.

- A capture started right after another one, with `clk_sample` held from
  before the COMMAND frame's 32nd data bit until CAPTURE_BUSY reads 1, stored
  sample 0 from the fourth rising edge instead of the second, because the
  request waited for the acknowledge of the last capture to fall in a domain
  whose clock was held. A start toggle now crosses beside the request, and the
  packer restarts on it (doc/plan.rst, Clocks, resets and modes).
- In the core cycle after an operation's end the state was idle but the done
  bits not yet set, so a SEARCH there was refused with ERROR.NO_CAPTURE alone
  and STATUS read neither running nor done. Each busy bit now stays set until
  its done bits are set, and ERROR.BUSY counts that cycle. SEARCH_CYCLES,
  which counts the cycles in which SEARCH_BUSY was 1, is one larger for it.
- The scan inputs' minimum input delay equalled the maximum (3.0 ns), so hold
  at the chain heads rested on a tester edge with no tolerance.
  constraints/acq_chip_scan_window.sdc and acq_chip_shift_window.sdc give the
  tester 1.0 ns (scan inputs 2.0 to 3.0 ns, front-end pins in shift 1.0 to 2.0
  ns), read after each mode's own constraints in `acq_chip_repairs`; the
  budgets of releases 1.0 to 1.2 stay in signoff/acq_chip_modes.toml. Hold at
  the chain heads is met at every corner, with one hold buffer in front of a
  combiner chain head (run repairs-2).

Tests (record runs/repairs-tests.rst): three new bench runs,
`test=capture_restart`, `test=search_at_end` and `test=abort_restart`, fail on
release 1.2's RTL and pass on release 1.3's; `make repair-bench` passes
(bench 12 runs, coverage, mutants 28 of 30 and 17 of 20), and `make
repair-unit` passes the front-end and control unit benches on the patched RTL.
The unit benches found two faults of the first patch (a stale word after a
held abort, SEARCH_CYCLES one short), and `test=abort_restart` a third (the
start toggle flipped on CAPTURE_RESET); all three were fixed before layout.
Mutant 17 (`~active` stuck at 0 in the capture request) survives the
top-level bench, since the pins never show it, and the capture unit bench
catches it.

Verdicts of run repairs-2, as they came:

- Patch check before layout: PASS, 10,141 register inputs agree over
  1,048,576 random states (and over 16,384 and 262,144).
- Sign-off of `acq_chip_repairs` (`-j 6 --record`, 06:12 to 06:58 UTC):
  `SIGNOFF FAIL acq_chip_repairs (not signed off): 29 passed; failed:
  routing`, `routing` failing on `top_layer` alone, the same 44 bond-pad
  ports as releases 1.0 to 1.2. The pending row `acq_chip_repairs:routing:top_layer`
  was added while the run went on, after it had read signoff/pending; with
  the row the same failures would leave sign-off open, and the full run was
  not repeated. `equiv`, `structure`, `crossings` (19 of 19), `slack`
  (60 of 60), `frozen` (7 of 7), `drc` (0 violations), `lvs` (25 of 25),
  `gatesim` (24 of 24), `mutants` (28 of 30, 17 of 20), `power` and `ir`
  pass; runs/signoff.csv holds the run's 52 figures for `acq_chip_repairs`.
- `signoff run --only routing` with the pending row in place (own output
  folder): `OPEN routing`, `top_layer` alone.
- `make handoff`, `make pad-list` and `make handoff-check`
  (`HANDOFF_RUN=repairs-2`): PASS, after the integration notes' pad tables
  took six supply currents that moved by 0.01 mA (the first handoff-check
  failed on them).
- Project checks, each run on its own (not through `make signoff`):
  check-utilization, check-top-layer, check-trunk, check-spares,
  check-revision, check-clock, check-idle-power, power-windows, check-em,
  scan-shift-sim, reset-xcheck and bist-netlist pass.

The first layout, run repairs-1 (record runs/repairs-1.rst), failed sign-off's
equiv: its netlist patch closed three combinational loops and let a new
register drive a net of the database beside the register that release 1.2's
synthesis had merged with it. The patch writer now avoids both, takes a
database net only if it depends on the same leaves, and works over 1,048,576
random states for release 1.3, since the sequencer's changed inputs differ
only when a COMMAND write is accepted, about one random state in 2^15. The new
flow/eco_patch_check.py checks each patch with another seed before layout; it
passes release 1.1's patch and failed each faulty one.

Release 1.3's build runs the flows of releases 1.0 to 1.2 first and builds on
their results. The metal-only revision trial of release 1.2 (flow/revision_trial.mk,
`make revision-trial` and `make revision-trial-masks`) is not part of it and
stays outside the build and CI; it runs on release 1.2's database as commit
cdecf04 has it.

Weaknesses of release 1.3's work, which stay listed:

- The patch writer pairs registers by name and judges functions by random
  states and their leaves; a change seen only in rarer states with the same
  leaves would escape it. Only the patch check and sign-off's equiv catch it.
- `test=search_at_end` tries the critical cycle at three phases, which
  zero-delay simulation does not tell apart, and stops at the first search
  that starts; `test=abort_restart` checks two hold points.
- A capture's end needs one rising edge of `clk_sample` past its last sample;
  the interface specification now says so.
- The ECO leaves 0.01 points of the utilization band (53.99% of 54.0%, run
  repairs-3); run antenna-2's release 1.3 stands at 53.95%.
- The ECO size has no bar of its own; it is reported (181 cells added and 136 removed in run repairs-2, 317 in all, above the 300 that release 1.2 had as its bar).
- The repair, route and tail steps of flow/eco_repairs.tcl repeat those of the
  release 1.1 and 1.2 scripts, which stay as they built their databases; only
  release 1.3's script repeats its antenna rounds after routing open clock
  nets again. In run antenna-2, release 1.2's final database has the same
  clock net over the antenna limit (223.22 on Metal3), and sign-off was not
  run on releases 1.0 to 1.2.
- Miss: sign-off's `antenna` fails on release 1.3 in run antenna-2, on
  `clknet_2_3_0_core_clk_core` at 223.22 against 200 on Metal3. Commit
  cf04523's ECO script, which repeats the antenna rounds, has been run alone
  on release 1.2's database, not through GDS, sign-off and the project checks.
- Miss: sign-off's `electrical` fails on release 1.3 in run antenna-2:
  `u_core.u_buf0.macro/A_DOUT[51]` drives 69.27 fF against 64 at the slow
  corner, unbuffered. The ECO scripts print this pin among their max
  capacitance violations and do not repair it.
- Miss: check-antenna-strict fails on release 1.3 in run antenna-2, on the
  input of `clock_gate_feed10913` (`clknet_2_3_0_core_clk_core`) at 223.48
  against 200 (220 may stand); no SRAM gate is over 200.
- Miss: check-trunk fails on release 1.3 in run antenna-2, on one Metal2
  segment of `clknet_leaf_12_core_clk_core`, 2.12 um long and 0.2 um wide,
  that trunk widening kept at its routed width at a router marker.
- The SRAM antenna model takes each input's largest own ratio
  (ANTENNAMAXAREACAR) for every layer, so it asks for more than the strict
  deck's count on the lower layers. The flow puts no diode at the SRAM inputs
  beyond what `repair_antennas` inserts: one at each of them takes about
  20,200 um2, where the utilization band has 0.01 points left, and it left the
  SRAM channels unroutable for release 1.0's ECO (run antenna-1).
- check-pad-drc reads the pad ring alone (60 to 370 um inside the die edges);
  the kit's extra rules are not run on the core. It does not count markers
  within 1 um of a band's cut line, nor the platform bond pad's own Pad.kR
  (144 a variant) and Pad.d1R (one a variant, a recommended rule).
- check-antenna-strict edits the kit's antenna deck at run time with sed and
  fails if an edit does not take; a ratio up to 220 passes, as the tool
  documentation allows for this deck.

![Release 1.3's filled layout, run repairs-2 (run repairs-3 drew the same picture byte for byte)](runs/repairs-2_layout.png)

The latest routed database of release 1.3, run antenna-2's (commit d5c9096,
not signed off), filled, is runs/antenna-2_layout.png.

### Targets of release 1.3

Figures are from run repairs-2 (commit 643d111) against release 1.2's clean
release run spare-4. Slow corner is 1.08 V, 125 C. The clean release run
repairs-3 gave the same figures for release 1.3 in every row but two. Its
own timing runs of the hold at the chain heads were not repeated, and its
recovery and removal figures were not read.

| Target | Limit | Release 1.2 (spare-4) | Release 1.3 (repairs-2, commit 643d111) | Source |
|---|---|---|---|---|
| Core clock, `func` and `bist`, slow corner with OCV | 106 MHz, setup and hold slack >= 0 | setup +0.053 ns; hold +0.187 / +0.129 / +0.032 ns (slow, typical, fast) | setup +0.053 ns; hold +0.061 / +0.128 / +0.033 ns (the slow corner now set by a scan chain head) | sign-off `slack` |
| Recovery and removal | >= 0 | recovery +0.438 ns, removal +0.885 ns (fast +0.228 ns) | recovery +0.439 ns, removal +0.886 ns (fast +0.228 ns) | sign-off `slack` |
| Scan inputs, hold at the chain heads | >= 0 at every corner, tester window 1.0 ns | met at 3.0 ns with no window | window 2.0 to 3.0 ns: worst head +0.06 / +0.67 / +0.98 ns (slow, typical, fast; `shift` mode with sign-off's SPEF) | sign-off `slack`, ECO log |
| ECO size | reported | 240 added, 0 removed | 181 added, 136 removed (317), 0 moved, 0 resized, 572 nets rerouted | sign-off `frozen` |
| Period | at most 26,000 cycles | 23,736 | 23,736 | bench `test=workload` |
| Search, one satellite at one bin | at most 580,000 cycles at 8 outputs | 556,072 | 556,073 (SEARCH_BUSY one cycle longer) | bench `test=workload` |
| Static IR drop per rail at 1.25 x the power of each window | under 2% | worst window 0.401% (VDD, pass B); sign-off `ir` 0.289% | worst window 0.402% (VDD, pass B); sign-off `ir` 0.289% | `power-windows`, sign-off `ir` |
| Supply current density at 1.25 x each window's current | under 60% of the LEF DC limit | worst element 25.5%; combine pass 22.8% | worst element 25.5%; combine pass 23.0% | `power-windows` |
| Clock trunk width | at least 2 x minimum | all 814 segments | all 828 segments | `check-trunk` |
| Clock insertion delay, skew | under 3.5 ns, under 0.6 ns | 3.106 ns, 0.453 ns (4,850 sinks) | 3.107 ns, 0.453 ns (4,857 sinks) | `check-clock` |
| Idle standard-cell power | under 15% of the combine pass | 9.1% | 9.2% | `check-idle-power` |
| Memory BIST | passes on every macro in final-netlist simulation | pass, 13 macros | pass, 13 macros (117,976 cycles to `irq`) | `bist-netlist`, sign-off `gatesim` |
| Utilization | at most 54.0% of the area left by macros and halos | 53.92% (853,334 um2) | 53.99% | `check-utilization` |
| Spare cells | 12 clusters, tied, unloaded, fixed | 240 cells, 24 flip-flops | unchanged | `check-spares` |
| REVISION from tie cells | each of 16 bits from a revision tie | 0x0102 | 0x0103 | `check-revision` |
| Scan chains | every chain shifts on its own clock | 15 chains | 15 chains, longest 376 cycles | `scan-shift-sim` |
| Signal wiring above Metal5 | none but the 44 bond pads | none | none | `check-top-layer` |
| Cells | about 31,000 (estimate) | 40,385 logic cells | 40,466 logic cells | sign-off `size` |
| Combine-pass power, slow corner | | 24.27 mW | 24.31 mW | sign-off `power` |

## Release 1.2

Release 1.2 is release 1.1 with spare cells and a metal-programmable REVISION,
made as an ECO on release 1.1's final routed database (doc/plan.rst, Spare
cells), on commit 4de0b06 (run spare-4), and is not signed off: sign-off
leaves the `top_layer` tool row open.

Its clean release run, spare-4 (`make signoff FLOW_THREADS=8
SIGNOFF_THREADS=6` from a clean clone of commit 4de0b06, build folder empty,
07:34 to 11:04 UTC on 2026-12-23; record runs/spare-4.rst), rebuilt releases
1.0 and 1.1 and the spare cell ECO, and gave these verdicts, as they came:

- Sign-off of `acq_chip_spare` (`--record`): `SIGNOFF OPEN`, 28 checks pass,
  only the `top_layer` tool row open (`lock` is not applicable in a clone
  outside the workplace). runs/signoff.csv came out byte for byte as run
  spare-3 wrote it.
- Project checks: PASS, `check-spares` and `check-revision` included;
  `make signoff` exit status 0.
- `signoff run signoff/acq_chip_spare.toml --release` (own output folder):
  `SIGNOFF FAIL`, 29 checks pass (`record` 54 of 54 figures), `routing`
  fails on `top_layer` alone; exit status 1.
- `make handoff`, `make handoff-check`, `make pad-list`
  (`HANDOFF_RUN=spare-4`): PASS; the same 64 pads and currents, the pad
  list changed in its header alone.

Release 1.2's DEF and netlist came out byte for byte those of the
development run spare-3 (the ECO flow of commit da56d3c, which commit 4de0b06
keeps), and every sign-off figure but one run time equals spare-3's.

What changed:

- REVISION (0x0D) reads 0x0102. It comes from two tie-high and two tie-low
  cells in the register file's wrapper `acq_revision_tie`, which synthesis
  keeps, and on the database from one `mux2` per read-data bit on the 0x0D
  decode (24 cells with the ties). Moving a multiplexer input from one tie net
  to another changes a bit by wiring alone.
- 240 spare cells in 12 clusters of 20 (two scan flip-flops with reset, a
  `mux2`, an `xor2`, two `nand2`, two `nor2`, an `a21oi`, an `o21ai`, two
  inverters, a `buf_16` clock leaf, two antenna diodes, four tie-low cells and
  one tie-high cell), every input tied, outputs unloaded, fixed and
  do-not-touch.
- No other function changes. The patch set eco/spare_cells/ (RTL wrapper,
  bench expecting 0x0102, interface specification) applies on top of
  eco/search_exponent/.

| Unit | Clusters | Cells | Spare flip-flops | Area |
|---|---|---|---|---|
| Register file | 2 | 40 | 4 | 642.3 um2 |
| Sequencer | 1 | 20 | 2 | 321.1 um2 |
| SPI | 1 | 20 | 2 | 321.1 um2 |
| FFT | 2 | 40 | 4 | 642.3 um2 |
| Correlator | 1 | 20 | 2 | 321.1 um2 |
| Combiner | 3 | 60 | 6 | 963.4 um2 |
| Capture | 1 | 20 | 2 | 321.1 um2 |
| BIST | 1 | 20 | 2 | 321.1 um2 |
| Total | 12 | 240 | 24 | 3,853.8 um2 |

The spread of each cluster is 41.8 to 46.1 um (limit 50 um), and each has a
clock branch net with fewer than 8 loads 19.6 to 84.2 um away (limit 100 um),
from `check-spares` on runs spare-3 and spare-4 (the same report).

Verdicts of the development run spare-3 (record runs/spare-3.rst), which
the release run repeated:

- Sign-off of `acq_chip_spare` (`--record`): `SIGNOFF OPEN`, 29 checks pass,
  only the `top_layer` tool row open (the same 44 bond-pad ports as releases
  1.0 and 1.1). `frozen` passes: 240 cells added as sign-off counts them (the
  ECO made 264; the 24 spare flip-flops stand under `except`, because
  `clock_tree` counts them as sinks), 0 removed, 0 moved, 0 resized, 248 nets
  rerouted; eco_cells_changed 240 against the goal of at most 300.
- Every project check passes on the database, `check-spares` and
  `check-revision` included (table below).
- `signoff run signoff/acq_chip_spare.toml --release`, on a repeat of the ECO
  that gave the same database: `SIGNOFF FAIL`, 30 checks pass (`record` 54 of
  54 figures), `routing` fails on `top_layer` alone, exit 1.
- `make handoff`, `make handoff-check` and `make pad-list` (`HANDOFF_RUN=spare-3`)
  pass: 14 views, the same 64 pads and pad currents as release 1.1, and the
  flat netlist with SPEF at sign-off's slack.
- The first sign-off of this database was killed by the kernel's
  out-of-memory handler during drc, with other jobs running; the run above
  was the second, alone.

Still open: the `top_layer` tool row of level `acq_chip_spare`, with
check-top-layer standing in and passing (runs spare-3 and spare-4).
Weaknesses found on the way, which stay listed:

- flow/eco_spare_cells.tcl repeats the repair, route and tail steps of release
  1.1's flow/eco_search_exponent.tcl, and flow/spare_frozen.py the writer of
  flow/eco_frozen.py (`duplicates`), because release 1.1's scripts stay as
  they built its database.
- check-spares and the flip-flop counts find spares by name alone; a
  cluster's nearest branch net with room is not always of its unit's own
  gated clock, and antenna diodes count as loads.
- check-revision as release 1.2's commit 4de0b06 has it read each bit's
  value from the type of tie it reaches and only noted a path through an
  inverting cell, so an inverted bit passed it. Since commit da7bdff it
  inverts the level for each inverting cell on the path, and it has failing
  cases for an inverted bit, a tie over 8 inputs and a bit on two ties
  (runs/spare-checks.rst). It counts inversions along the first path that
  reaches a tie, so a bit that reaches one tie by two paths of different
  parity would read as the first path says.
- A metal-only change as the first trial made it took eight masks. The trial
  now routes on Metal2 to Metal4 and takes six; on Metal2 and Metal3 alone
  the router could not reach `eco_revision_mux_0` cleanly.
- The clusters of the sequencer, the SPI block, BIST and the register file's
  second tile lie in one free area about 60 um across, near the control
  units' shared centre.
- Run spare-3 was built under the variant name `spare_cells2` and its folders
  renamed, so that run spare-2's sign-off could go on. A repeat of
  `make spare-stages` under the release's own variant gave the same database,
  netlist and DEF byte for byte, and a GDS that KLayout finds equal (record
  runs/spare-3.rst); sign-off was not run on the repeat.

A metal-only trial on run spare-3's database, not a release, set REVISION to
0x0103 by moving `eco_revision_mux_0/A1` from a tie-low to a tie-high net and
routing only those two nets, with every other wire held as special wiring in a
scratch session (record runs/revision_trial.rst). Sign-off of level
`acq_chip_revision_trial` with `--only frozen,routing,drc,lvs` passed
`frozen` (`base_layers`, ports, pins and outline: 0 changes, 2 nets
rerouted), `drc` and `lvs`; `routing` failed on `top_layer` alone, the same
44 bond-pad ports, which that trial level does not list as pending, so its
verdict is `SIGNOFF FAIL`. check-top-layer and check-revision (0x0103)
passed, and the netlist bench read 0x0103 (and failed, as it must, on release
1.2's netlist). In that first run one of the two nets reached Metal5, so the
change took eight masks. The trial now holds the scratch route to Metal2 to
Metal4: its second run, revision-trial-2, gave the same verdicts (frozen, drc
and lvs pass, routing fails on `top_layer` alone; check-revision 0x0103;
the netlist reads 0x0103), and `make revision-trial-masks`, an XOR of the two
GDS files by KLayout, finds six masks changed: Metal2 to Metal4 and Via1 to
Via3. Holding the route to Metal2 and Metal3 left one Metal2 spacing marker,
and the route step stops on any marker the router leaves.

![Release 1.2's filled layout, run spare-4](runs/spare-4_layout.png)

### Targets of release 1.2

Figures are from the clean release run spare-4 (commit 4de0b06) against
release 1.1's clean run exponent-3; the development run spare-3 gave the same
figures. Slow corner is 1.08 V, 125 C.

| Target | Limit | Release 1.1 (exponent-3) | Release 1.2 (spare-4, commit 4de0b06) | Source |
|---|---|---|---|---|
| Core clock, `func` and `bist`, slow corner with OCV | 106 MHz, setup and hold slack >= 0 | setup +0.053 ns; hold +0.187 / +0.130 / +0.033 ns (slow, typical, fast) | setup +0.053 ns; hold +0.187 / +0.129 / +0.032 ns | sign-off `slack` |
| Recovery and removal | >= 0 | recovery +0.447 ns, removal +0.858 ns (fast +0.219 ns) | recovery +0.438 ns, removal +0.885 ns (fast +0.228 ns) | sign-off `slack` |
| ECO size | at most spares + 60 (300) cells added and removed | 285 (release 1.1's ECO) | 240 added, 0 removed, 0 moved, 0 resized, 248 nets rerouted | sign-off `frozen` |
| Period | at most 26,000 cycles | 23,736 | 23,736 | bench `test=workload` |
| Search, one satellite at one bin | at most 580,000 cycles at 8 outputs | 556,072 | 556,072 | bench `test=workload` |
| Static IR drop per rail at 1.25 x the power of each window | under 2% | worst window 0.401% (VDD, pass B); sign-off `ir` 0.289% | worst window 0.401% (VDD, pass B); sign-off `ir` 0.289% | `power-windows`, sign-off `ir` |
| Supply current density at 1.25 x each window's current | under 60% of the LEF DC limit | worst element 25.5%; combine pass 22.8% | worst element 25.5%; combine pass 22.8% | `power-windows`, `check-em` |
| Clock trunk width | at least 2 x minimum | all 813 segments | all 814 segments | `check-trunk` |
| Clock insertion delay, skew | under 3.5 ns, under 0.6 ns | 3.108 ns, 0.453 ns (4,850 sinks) | 3.106 ns, 0.453 ns (4,850 sinks, 24 spare flip-flops left out) | `check-clock` |
| Idle standard-cell power | under 15% of the combine pass | 9.1% | 9.1% | `check-idle-power` |
| Memory BIST | passes on every macro in final-netlist simulation | pass, 13 macros | pass, 13 macros | `bist-netlist`, sign-off `gatesim` |
| Utilization | at most 54.0% of the area left by macros and halos | 53.66% | 53.92% (853,334 um2) | `check-utilization` |
| Spare cells | 12 clusters, tied, unloaded, fixed, within 50 um, a branch net with room within 100 um | none | 240 cells, 24 flip-flops, 3,853.8 um2 | `check-spares` |
| REVISION from tie cells | each of 16 bits from a revision tie | folded to constants (fails) | 0x0102 from the ties | `check-revision` |
| Signal wiring above Metal5 | none but the 44 bond pads | none | none | `check-top-layer` |
| Cells | about 31,000 (estimate) | 40,305 logic cells | 40,385 logic cells | sign-off `size` |
| Combine-pass power, slow corner | | 24.27 mW | 24.27 mW | sign-off `power` |

## Release 1.1

Release 1.1 is release 1.0 with the search exponent ECO, on commit 2b53c15
(run exponent-3; its design and flow inputs are those of commit c019515), and
is not signed off. It adds two read-only registers, SEARCH_EXPONENT at 0x0C
(the largest period exponent ``E_max`` of the last completed search, by which
every peak magnitude of that search is scaled) and REVISION at 0x0D (0x0101).
Release 1.0 reads 0 at both. The change was made as a functional ECO on
release 1.0's final routed database (doc/integration.rst, Releases): 176 cells
added, 109 removed, none moved or resized, 765 nets rerouted, against a goal
of at most 300 cells added and removed (sign-off `frozen`, runs exponent-1 and
exponent-3).

The clean release run, exponent-3 (`make signoff` from a clean checkout of
commit 2b53c15, build folder empty; record runs/exponent-3.rst), gave these
verdicts, as they came on the same build:

- Sign-off of `acq_chip_eco`: `SIGNOFF OPEN`, 28 checks pass, only the
  `top_layer` tool row open. Its figures equal run exponent-1's and
  exponent-2's (runs/signoff.csv unchanged).
- `signoff run signoff/acq_chip_eco.toml --release`: `SIGNOFF FAIL`, 29
  checks pass, failed `routing` on `top_layer` alone: the release bars let no
  pending row stand.
- Every project check on the ECO database passes (table below).
- `make pad-list`: the same 64 pads and currents as run exponent-2.
- `make handoff`: the 14 views; a first try, started before sign-off had
  written its report, failed on the missing report and was run again.
- `make handoff-check`: PASS, after a first try failed on the pad list alone
  (the integration notes' full pad table still gave release 1.0's 4.23 mA for
  pad 7; it now gives 4.24 mA).

Earlier runs of the ECO: exponent-1 (on run closure-7's database, the
development run, on the flow of commit 009d1db, whose flow inputs commit
c019515 keeps; record runs/exponent-1.rst), with the same sign-off verdict
and figures and every project check passing after two fixes to the project's
own scripts; exponent-2 (a clean release run of commit c019515 that stopped
before its project checks and release run; record runs/exponent-2.rst).

The open items: the `top_layer` tool row of level `acq_chip_eco` (the 44
bond-pad ports, as in release 1.0), with check-top-layer standing in on the
ECO database and passing; it stands in signoff/pending with its cause, and was
tried again on this run's release-1.0 database with signoff 1.6d, with the
same 44 nets. SEARCH_EXPONENT bit 5 is never 1 in the bench (the search cases
give ``E_max`` of 15 and 16 alone), so a bit 5 stuck at 0 would pass it; a
probe of the model over 36 extreme captures reached at most 18
(runs/mutants.rst, Release 1.1), and the design specification (Period
exponent) derives from the arithmetic that ``E_max`` never exceeds 27, so bit 5
always reads 0. Mutant 110 survives and is taken as
equivalent by reading the RTL alone; its proof was left undecided (same
record).

### Targets of release 1.1

Figures are from run exponent-3 (clean checkout of commit 2b53c15: release
1.0's flow, the ECO, sign-off and the project checks), against release 1.0's
run closure-7.
Slow corner is 1.08 V, 125 C.

| Target | Limit | Release 1.0 (closure-7) | Release 1.1 (exponent-3) | Source |
|---|---|---|---|---|
| Core clock, `func` and `bist`, slow corner with OCV | 106 MHz, setup and hold slack >= 0 | setup +0.054 ns; hold +0.196 / +0.135 / +0.037 ns (slow, typical, fast) | setup +0.053 ns; hold +0.187 / +0.130 / +0.033 ns | sign-off `slack` |
| Recovery and removal, slow corner | >= 0 | recovery +0.443 ns, removal +0.858 ns | recovery +0.447 ns, removal +0.858 ns (fast +0.219 ns) | sign-off `slack` |
| ECO size | at most 300 cells added and removed | | 176 added, 109 removed (285), 0 moved, 0 resized, 765 nets rerouted | sign-off `frozen` |
| Period | at most 26,000 cycles | 23,736 | 23,736 | bench `test=workload` |
| Search, one satellite at one bin | at most 580,000 cycles at 8 outputs | 556,072 | 556,072 | bench `test=workload` |
| Static IR drop per rail at 1.25 x the power of each window | under 2% | worst window 0.401% (VDD, pass B) | worst window 0.401% (VDD, pass B); sign-off `ir` VDD 0.289% | `power-windows`, sign-off `ir` |
| Supply current density at 1.25 x each window's current | under 60% of the LEF DC limit | worst element 25.5%; combine pass 22.8% | worst element 25.5%; combine pass 22.8% | `power-windows`, `check-em` |
| Clock trunk width | at least 2 x minimum | all 815 segments | all 813 segments | `check-trunk` |
| Clock insertion delay, skew | under 3.5 ns, under 0.6 ns | 3.101 ns, 0.450 ns (4,844 sinks) | 3.108 ns, 0.453 ns (4,850 sinks) | `check-clock` |
| Idle standard-cell power | under 15% of the combine pass | 9.1% | 9.1% (2.219 of 24.335 mW) | `check-idle-power` |
| Memory BIST | passes on every macro in final-netlist simulation | pass, 13 macros | pass, 13 macros | `bist-netlist`, sign-off `gatesim` |
| Utilization | 52% of the area left by macros and halos | 53.60% | 53.66% (849,117 um2) | `check-utilization` |
| Signal wiring above Metal5 | none but the 44 bond pads | none | none | `check-top-layer` |
| Cells | about 31,000 (estimate) | 40,295 logic cells | 40,305 logic cells | sign-off `size` |
| Combine-pass power, slow corner | | 24.26 mW | 24.27 mW | sign-off `power` |

## Release 1.0

Release 1.0 is run closure-7 on commit 9d16bf1 (record runs/closure-7.rst),
handed off with one open item and not signed off. The verdicts, as they came
on the same build:

- `make signoff` from a clean checkout: exit status 0. Sign-off
  `SIGNOFF OPEN`, with only the tool's `top_layer` row open (27 checks pass),
  and every project check passes.
- `make handoff`: the 14 views and their manifest; `make handoff-check`: PASS
  (each view loaded as its user would load it).
- `signoff run signoff/acq_chip.toml --release`: `SIGNOFF FAIL`, 28 checks
  pass, failed `routing`, on `top_layer` alone: the release bars let no pending
  row stand.

The open item is the `top_layer` tool row (check-top-layer stands in and
passes), with its cause under Status and in signoff/pending. The pad list, the
supply currents and the hand-off check in doc/integration.rst come from this
run. Later commits add release 1.1 beside it. Of release 1.0's inputs they
change only the form of its sign-off configuration (its shared settings moved
into signoff/acq_chip_common.toml, unchanged) and two project scripts
(power-windows reads the feed points from that file, and a power window may
close up to half a nanosecond after the run's last step).

### Targets of release 1.0

Figures are from run closure-7 (clean checkout; flow of commit a09a8ac to the
finish stage, ECO, trunk widening, sign-off and project checks on commit
9d16bf1), unless the row names another run. Slow corner is 1.08 V, 125 C.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func` and `bist`, slow corner with OCV | 106 MHz, setup and hold slack >= 0 | setup +0.054 ns (correlator to the FFT's work1_din[11]); hold +0.196 ns slow, +0.135 ns typical, +0.037 ns fast | sign-off `slack` |
| Period | at most 26,000 cycles | 23,736 | bench `test=workload` |
| Search, one satellite at one bin | at most 580,000 cycles at 8 outputs | 556,072 | bench `test=workload` |
| Static IR drop per rail at 1.25 x the power of each window | under 2% | worst window 0.401% (VDD, pass B) over 17 windows; sign-off `ir` passes on the combine pass (VDD 0.289%) | `power-windows`, sign-off `ir` |
| Supply current density at 1.25 x each window's current | under 60% of the LEF DC limit | worst element 25.5% (a Metal1 row rail in pass B); straps 16.2%, pad connections 12.4%, via arrays 8.5%, ring 1.9% | `power-windows`, `check-em` |
| Clock trunk width | at least 2 x minimum | all 815 segments (run closure-6: 2 at the minimum width) | `check-trunk` |
| Clock insertion delay, skew | under 3.5 ns, under 0.6 ns | 3.101 ns; skew 0.450 ns | `check-clock` |
| Idle standard-cell power | under 15% of the combine pass | 9.1% | `check-idle-power` |
| Memory BIST | passes on every macro in final-netlist simulation | BIST_PASS with BIST_RESULT clear on all 13 macros in the netlist simulation; sign-off `gatesim` passes the BIST test | `bist-netlist`, sign-off `gatesim` |
| Utilization | 52% of the area left by macros and halos | 53.60% (848,192 um2 of cells; 52.28% before the ECO), inside the 50% to 54% band that `check-utilization` holds for the frozen core | `check-utilization` |
| Signal wiring above Metal5 | none but the 44 bond pads | none in 55,631 nets, 44 ports pinned on their bond pads | `check-top-layer` |
| Cells | about 31,000 (estimate) | 40,295 logic cells | sign-off `size` |

## Repository

| Path | Contents |
|---|---|
| doc/plan.rst | design specification: data flow, arithmetic, memories, clocks, floorplan, power grid |
| doc/interface.rst | pins, SPI protocol, registers, operations and resets |
| doc/design_review.rst | review cases, fixes and the tests that cover them |
| doc/integration.rst | die, pad list, supplies, clocks, SPI timing, test modes and hand-off views for chip integration |
| rtl/ | SystemVerilog, one module per file, top `acq_chip` |
| model/ | bit-exact reference model (Python) and the case generator |
| tb/ | self-checking top-level testbench |
| tests/ | model self-test, unit benches, bench cases |
| constraints/ | one SDC per mode (`func`, `bist`, `shift`) |
| flow/ | implementation scripts on OpenROAD-flow-scripts |
| signoff/ | sign-off configuration, locked limits, pending items, project checks |
| eco/search_exponent/ | release 1.1's patch set (RTL, model, bench, cases) and the design description of the patched copy |
| eco/spare_cells/ | release 1.2's patch set (REVISION wrapper, bench, interface specification), applied on top of release 1.1's, and the design description of its copy |
| runs/ | run table, run records, pad list, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only `SIGNOFF PASS` counts as signed off: from
`signoff run signoff/acq_chip_spare.toml` (level `acq_chip_spare`) for release
1.2, from `signoff run signoff/acq_chip_eco.toml` (level `acq_chip_eco`) for
release 1.1, and from `signoff run signoff/acq_chip.toml` (level `acq_chip`)
for release 1.0. All three include the same locked limits,
signoff/acq_chip.limits.toml, and the settings that they share,
signoff/acq_chip_common.toml.

One sign-off item stands open for the command itself: its routing check counts
the signal ports' bond pads, whose only pin is on TopMetal2, as signal nets
above Metal5. The project's `check-top-layer` stands in for it. It reads the
routed database and allows no signal wire or via above Metal5 besides the bond
pads of the 44 signal ports.

Two of the command's checks pass on faults that the kit's rules and the
technology's antenna limit would catch, and project checks stand in for them.
Its `drc` reads no cut inside a pad and leaves the kit's extra rules
(sg13g2_maximal.drc) out of a release run of this size: `check-pad-drc` runs
both of the kit's decks on the pad ring cut out of the final GDS. Its `antenna`
runs `check_antennas` on the routed wires and on what the LEFs say of the cells
and macros (the flow's SRAM LEF copies give it the SRAMs' own wiring):
`check-antenna-strict` runs a stricter copy of the kit's antenna deck on the
whole GDS. Since the command's
own checks do not fail there, signoff/pending holds no row for them.

Ilmenau-ACQ is implemented flat. `acq_chip` is one level with no hardened
partitions, so sign-off's flat timing across levels does not apply and its
`levels` check has nothing to judge. Timing, IR drop and the 2% drop limit are
judged once on the whole die, with nothing to share out between levels.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model self-test, unit benches, bench, coverage and mutants under sign-off for each release (`make bench` for release 1.0, `make eco-bench` on the patched copy of release 1.1, `make spare-bench` on that of release 1.2), flow through global placement with its checks, early sign-off on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make check-cases` | check-antenna-strict and check-pad-drc on the small layouts that tests/cases writes (in `make test`) |
| `make place` | synthesis, floorplan with pads, macros and grid, global placement |
| `make cts`, `make route` | the clock tree, then global and detailed routing, each with its clock and slack report |
| `make eco` | the finish stage with seal ring and fill, then the four ECO passes on the routed database (repair, clock trim, long-net and SRAM-input drivers) and a new GDS; `ECO_START=2`, `3` or `4` starts again at that pass |
| `make picture` | the layout picture of the final GDS in runs/ |
| `make unit-picture` | a picture of the routed database before fill, cells coloured by unit and the clk_core trunk drawn |
| `make eco-source`, `make eco-synth` | the patched copy of the design in build/eco/search_exponent, then its synthesis with the release's settings |
| `make exponent-eco` | release 1.0's database (`make eco`), the patched synthesis, then the search exponent ECO on that database: patch, edit, placement, repair, incremental route, the release's tail, final views, seal ring and fill; `make exponent-stages` runs the ECO alone on existing inputs |
| `make exponent-frozen` | writes the `[frozen]` exceptions of signoff/acq_chip_eco.toml from the ECO's patch |
| `make spare-source`, `make spare-synth` | release 1.2's patched copy in build/eco/spare_cells (both patch sets), then its synthesis with the release's settings |
| `make spare-eco` | release 1.1's database (`make exponent-eco`), the patched synthesis, then the spare cell ECO on that database: REVISION patch, spare clusters, repair, incremental route, the release's tail, final views, seal ring and fill; `make spare-stages` runs the ECO alone on existing inputs |
| `make spare-frozen` | writes the `[frozen]` exceptions of signoff/acq_chip_spare.toml from the ECO's log |
| `make revision-trial`, `make revision-trial-signoff`, `make revision-trial-sim`, `make revision-trial-masks` | the metal-only trial on release 1.2's database: REVISION 0x0103 by moving one tie pin, the two touched nets routed on Metal2 to Metal4 with every other wire held, the release's tail; then `frozen` (with `base_layers`), `routing`, `drc` and `lvs` of signoff/acq_chip_revision_trial.toml with check-top-layer and check-revision; then a netlist bench that reads 0x0103 and fails on release 1.2's netlist; then an XOR of the two GDS files that fails on a changed mask outside Metal2 to Metal4 and Via1 to Via3 |
| `make signoff` | the whole flow to GDS with all three releases, then `signoff run` of `acq_chip_spare` and the project checks on release 1.2's database, `check-spares` and `check-revision` included |
| `make signoff-1.1` | `signoff run` of `acq_chip_eco` and the project checks on release 1.1's database |
| `make signoff-1.0` | `signoff run` of `acq_chip` and the project checks on release 1.0's database |
| `make -f signoff/scripts.mk project-checks` | the project's own checks on a final database, its GDS and its sign-off run, check-antenna-strict and check-pad-drc beside the others (`CHECK_RESULTS`, `SIGNOFF_RUN`, `DESIGN_JSON`; for release 1.2 also `SPARE_FLOPS=24` and `RELEASE_CHECKS="check-spares check-revision"`, as `make signoff` gives them) |
| `make handoff`, `make handoff-check` | the hand-off views of release 1.2 in build/handoff/ with their manifest, then each view loaded as its user would |
| `make pad-list` | runs/pad_list.csv from the final database |
| `python3 scripts/ir_record.py build/power_work/windows`, `python3 scripts/em_record.py build/power_work/windows/em_elements.tsv` | the drop tables and the ten worst supply elements of each class for the IR and EM records, from the last power-windows check |
