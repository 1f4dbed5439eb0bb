# Ilmenau-ACQ

Ilmenau-ACQ is a snapshot GNSS acquisition chip in IHP SG13G2. A host wakes it
over SPI, it captures 16 ms of 2-bit I/Q samples from the RF front end, searches
one GPS L1 C/A or BeiDou B1I satellite at one coarse Doppler bin, and reports
code phase, Doppler sub-bin and data-bit alignment in an eight-entry peak list.
The core runs at 106 MHz, holds 40,295 logic cells (run closure-5's netlist) and
13 SRAM macros, and is implemented flat in a 64-pad ring. Its headline target
is supply electromigration, derated for 125 C and 15 years.

![Cells by unit and the clk_core trunk, run closure-5](runs/closure-5_units.png)

The picture is the routed database of run closure-5 before fill
(`make unit-picture`). The SRAMs stand in two columns against the west and east
core edges, their pins facing 80 um channels. The engine (FFT, correlator and
code generator) fills the north half of the central column and the combiner the
south half, with the control logic and the BIST between them. The capture unit
lies along the west edge of the column's north half, towards the front-end pads
and the burst buffers. The clk_core trunk (red) runs from its pad on the west
side, through a buffer at the core edge, to the clock gates at the centre and
along the channels.
The filled GDS of run closure-5 is in runs/closure-5_layout.png (`make picture`).

## Status

The design is not signed off. The last whole run, closure-5, rebuilt every
stage from a clean checkout with an empty build folder and ran sign-off and the
project checks on its result (record runs/closure-5.rst). Sign-off ended
`SIGNOFF OPEN`: 26 checks pass, among them slack (setup +0.154 ns, hold
+0.083 ns, every mode and corner), clocks, DRC, LVS, antenna, parasitics,
equivalence, gate-level simulation with the BIST test, mutants, power
(24.27 mW) and IR drop (VDD 0.29%); electrical and routing are open on their
pending rows. Each open item stands in signoff/pending with its figure and
cause:

- Electrical: at the slow corner 7 pins over their slew limit (2.65 ns against
  2.51 ns, the inputs of SRAM-input buffers) and 5 over their capacitance limit
  (3 at the typical corner, 1 at the fast one), worst `fanout13601/X` at
  763.5 fF against 600 fF. Both come from two `sg13g2_buf_2` cells that the
  last ECO pass's repair put beside two long-net drivers, whose nets were over
  the fanout limit of 8 only with their antenna diodes; sign-off counts fanout
  with the diodes aside, and gives those buffers 8 loads. The ECO now leaves
  such nets out of its repair (commit ea5a24c, after the run). Tried as a fifth
  pass on this run's database, it left no slew or capacitance miss by the
  flow's figures, but one antenna net that five antenna rounds did not mend
  (runs/eco.rst); it has not been through a full run.
- Routing: `top_layer` is a row of the tool (it counts the 44 signal ports as
  nets on TopMetal2, because each port's only pin is its bond pad);
  check-top-layer stands in and passes.

The project checks on that run: check-em, check-trunk (799 segments, all at
twice the minimum width), check-clock (insertion 3.126 ns, skew 0.445 ns at
the slow corner with the sign-off SPEF), check-idle-power (9.1%),
check-top-layer, power-windows (17 windows), scan-shift-sim, reset-xcheck and
bist-netlist pass. check-utilization fails: 54.01% against the 50% to 54% band
that it holds for the frozen core, 118 um2 of cells over. The routed layout
before the ECO stood at 52.28%; the four ECO passes added 27,407 um2, most of
it long-net drivers (`sg13g2_buf_8`, 8,833 um2), SRAM-input buffers (6,387),
hold buffers (5,797) and antenna diodes (3,026) (runs/closure-5.rst).

IR drop and supply electromigration, the headline, meet their limits with wide
margins: sign-off's IR check passes, and over all 17 power windows the worst
drop is 0.407% of VDD at 1.25 times the power (pass B) and the worst supply
element carries 26.1% of its LEF limit at 1.25 times the current, a Metal1 row
rail, against the 60% that the requirements allow for 125 C and 15 years
(runs/closure-5_ir.rst, runs/closure-5_em.rst).

The RTL is frozen at commit 9d4b003 (`git log -1 -- rtl`): a later RTL change
needs a reason from a report, a review or a failing test, given in its commit.
The outline is fixed at the same point: a core of 2271.84 x 2271.78 um
(5,161,121 um2) in a die of 3150 x 3150 um (9,922,500 um2), set from 52%
utilization of the area that the SRAMs and their 30 um halos leave
(doc/plan.rst, Core size).

## Release 1.0

Release 1.0 is not made. Its run would be run closure-5, whose sign-off ended
`SIGNOFF OPEN` with electrical open, so `signoff run signoff/acq_chip.toml
--release`, whose bars allow nothing open, was not run on it. The hand-off
views of that run were built and loaded (`make handoff`, `make pad-list`,
`make handoff-check`, all passing; record runs/closure-5.rst). The pad list
and the supply currents in doc/integration.rst come from closure-5. Each open
item, with its figure and cause, is listed under Status and in signoff/pending.

## Targets

Figures are from run closure-5 (clean checkout; flow of commit d8a597b to the
first ECO pass, ECO passes 2 to 4 on commit 620fdb7, sign-off and project
checks on commit e819392), unless the row names another run. Slow corner is
1.08 V, 125 C.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func` and `bist`, slow corner with OCV | 106 MHz, setup and hold slack >= 0 | setup +0.154 ns (correlator to the FFT's work1_din[11]); hold +0.195 ns slow, +0.140 ns typical, +0.083 ns fast | sign-off `slack` |
| Period | at most 26,000 cycles | 23,736 | bench `test=workload` |
| Search, one satellite at one bin | at most 580,000 cycles at 8 outputs | 556,072 | bench `test=workload` |
| Static IR drop per rail at 1.25 x the power of each window | under 2% | worst window 0.407% (VDD, pass B) over 17 windows; sign-off `ir` passes on the combine pass (VDD 0.289%) | `power-windows`, sign-off `ir` |
| Supply current density at 1.25 x each window's current | under 60% of the LEF DC limit | worst element 26.1% (a Metal1 rail, BIST of BANK4); straps 16.2%, pad connections 12.4%, via arrays 8.5%, ring 1.9% | `power-windows`, `check-em` |
| Clock trunk width | at least 2 x minimum | all 799 segments | `check-trunk` |
| Clock insertion delay, skew | under 3.5 ns, under 0.6 ns | 3.126 ns; skew 0.445 ns | `check-clock` |
| Idle standard-cell power | under 15% of the combine pass | 9.1% | `check-idle-power` |
| Memory BIST | passes on every macro in final-netlist simulation | BIST_PASS with BIST_RESULT clear on all 13 macros in the netlist simulation; sign-off `gatesim` passes the BIST test | `bist-netlist`, sign-off `gatesim` |
| Utilization | 52% of the area left by macros and halos | 54.01%: over the 50% to 54% band that `check-utilization` holds for the frozen core (fails) | `check-utilization` |
| Signal wiring above Metal5 | none but the 44 bond pads | none in 55,844 nets, 44 ports pinned on their bond pads | `check-top-layer` |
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
