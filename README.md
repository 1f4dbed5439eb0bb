# Ilmenau-ACQ

Ilmenau-ACQ is a snapshot GNSS acquisition chip in IHP SG13G2. A host wakes it
over SPI, it captures 16 ms of 2-bit I/Q samples from the RF front end, searches
one GPS L1 C/A or BeiDou B1I satellite at one coarse Doppler bin, and reports
code phase, Doppler sub-bin and data-bit alignment in an eight-entry peak list.
The core runs at 106 MHz, holds 40,295 logic cells (run closure-7's netlist) and
13 SRAM macros, and is implemented flat in a 64-pad ring. Its headline target
is supply electromigration, derated for 125 C and 15 years.

![Cells by unit and the clk_core trunk, run closure-7](runs/closure-7_units.png)

The picture is the routed database of run closure-7 before fill
(`make unit-picture`). The SRAMs stand in two columns against the west and east
core edges, their pins facing 80 um channels. The engine (FFT, correlator and
code generator) fills the north half of the central column and the combiner the
south half, with the control logic and the BIST between them. The capture unit
lies along the west edge of the column's north half, towards the front-end pads
and the burst buffers. The clk_core trunk (red) runs from its pad on the west
side, through a buffer at the core edge, to the clock gates at the centre and
along the channels.
The filled GDS of run closure-7 is in runs/closure-7_layout.png (`make picture`).

## Status

The design is not signed off. The last whole run, closure-7, rebuilt every
stage from a clean checkout with an empty build folder and ran sign-off and the
project checks on its result (record runs/closure-7.rst; `make signoff` from
23:14 to 02:04 UTC, exit status 0). Sign-off ended `SIGNOFF OPEN` with one
item open, `top_layer`, a row of the tool: 27 checks pass, among them slack
(setup +0.054 ns, hold +0.037 ns, every mode and corner), electrical (no slew,
capacitance or fanout pin over), clocks, DRC, LVS, antenna, parasitics,
equivalence, gate-level simulation with the BIST test, mutants, power
(24.26 mW) and IR drop (VDD 0.29%).

Every project check passes on that run: check-em, check-trunk (all 815
clk_core trunk segments at twice the minimum width or wider), check-clock
(insertion 3.101 ns, skew 0.450 ns at the slow corner with the sign-off SPEF),
check-idle-power (9.1%), check-utilization (53.60%, in its 50% to 54% band),
check-top-layer, power-windows (17 windows), scan-shift-sim, reset-xcheck and
bist-netlist. Run closure-6 had left two trunk segments narrow at one buffer's
output; the trunk widening now moves such a segment's whole straight run
(runs/eco.rst).

The one open item stands in signoff/pending with its cause: `top_layer`, a
row of the tool, which counts the 44 signal ports as nets on TopMetal2 because
each port's only pin is its bond pad; check-top-layer stands in (no signal
wire or via above Metal5, 44 ports on their bond pads) and passes. The tool's
routing help says that ports count towards this limit, which the locked limits
set at Metal5 for a die whose ports can only stand on TopMetal2 bond pads; it
was tried again with signoff 1.6d on runs closure-3 and closure-6 with the
same result.

IR drop and supply electromigration, the headline, meet their limits with wide
margins: sign-off's IR check passes, and over all 17 power windows the worst
drop is 0.401% of VDD at 1.25 times the power (pass B) and the worst supply
element carries 25.5% of its LEF limit at 1.25 times the current, a Metal1 row rail in pass B,
against the 60% that the requirements allow for 125 C and 15 years
(runs/closure-7_ir.rst, runs/closure-7_em.rst).

The RTL is frozen at commit 9d4b003 (`git log -1 -- rtl`): a later RTL change
needs a reason from a report, a review or a failing test, given in its commit.
The outline is fixed at the same point: a core of 2271.84 x 2271.78 um
(5,161,121 um2) in a die of 3150 x 3150 um (9,922,500 um2), set from 52%
utilization of the area that the SRAMs and their 30 um halos leave
(doc/plan.rst, Core size).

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
run. Later commits change records, tests, pictures and the pending list only,
not the flow's inputs.

## Targets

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
| runs/ | run table, run records, pad list, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/acq_chip.toml`
counts as signed off.

One sign-off item stands open for the command itself: its routing check counts
the signal ports' bond pads, whose only pin is on TopMetal2, as signal nets
above Metal5. The project's `check-top-layer` stands in for it. It reads the
routed database and allows no signal wire or via above Metal5 besides the bond
pads of the 44 signal ports.

Ilmenau-ACQ is implemented flat. `acq_chip` is one level with no hardened
partitions, so sign-off's flat timing across levels does not apply and its
`levels` check has nothing to judge. Timing, IR drop and the 2% drop limit are
judged once on the whole die, with nothing to share out between levels.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model self-test, unit benches, bench, coverage and mutants under sign-off, flow through global placement with its checks, early sign-off on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make place` | synthesis, floorplan with pads, macros and grid, global placement |
| `make cts`, `make route` | the clock tree, then global and detailed routing, each with its clock and slack report |
| `make eco` | the finish stage with seal ring and fill, then the four ECO passes on the routed database (repair, clock trim, long-net and SRAM-input drivers) and a new GDS; `ECO_START=2`, `3` or `4` starts again at that pass |
| `make picture` | the layout picture of the final GDS in runs/ |
| `make unit-picture` | a picture of the routed database before fill, cells coloured by unit and the clk_core trunk drawn |
| `make signoff` | the whole flow to GDS, then `signoff run` and the project checks |
| `make -f signoff/scripts.mk project-checks` | the project's own checks on the final database and the last sign-off run |
| `make handoff`, `make handoff-check` | the hand-off views in build/handoff/ with their manifest, then each view loaded as its user would |
| `make pad-list` | runs/pad_list.csv from the final database |
| `python3 scripts/ir_record.py build/power_work/windows`, `python3 scripts/em_record.py build/power_work/windows/em_elements.tsv` | the drop tables and the ten worst supply elements of each class for the IR and EM records, from the last power-windows check |
