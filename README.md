# Ilmenau-ACQ

Ilmenau-ACQ is a snapshot GNSS acquisition chip in IHP SG13G2. A host wakes it
over SPI, it captures 16 ms of 2-bit I/Q samples from the RF front end, searches
one GPS L1 C/A or BeiDou B1I satellite at one coarse Doppler bin, and reports
code phase, Doppler sub-bin and data-bit alignment in an eight-entry peak list.
The core runs at 106 MHz, holds about 35,000 logic cells and 13 SRAM macros,
and is implemented flat in a 64-pad ring. Its headline target is supply
electromigration, derated for 125 C and 15 years.

![Final layout, run final](runs/final_layout.png)

The picture is the final GDS of run final, with seal ring and fill: the SRAMs
stand in two columns against the west and east core edges, their pins facing
80 um channels, the logic fills the central column under its metal fill, and
the 64 pads ring the core.

## Status

The design is not signed off. The RTL is frozen at commit 9d4b003
(`git log -1 -- rtl`): a later RTL change needs a reason from a report, a
review or a failing test, given in its commit. The outline is fixed at the
same point: a 2271.84 x 2271.78 um core in the 3150 um die, 5,161,121 um2 of
core and 9,922,500 um2 of die, set from 52% utilization of the area that the
SRAMs and their halos leave (doc/plan.rst, Core size).

The bench passes every run on the RTL and on both netlists, and the flow takes
the design through routing, GDS and ECO to a whole sign-off run. What is still
open stands in signoff/pending, with its figure.

The cell count is above the plan's estimate: 40,336 logic cells at
`DOPPLER_OUTPUTS` = 8 (runs/synthesis_count.rst).

## Targets

Figures are from the run named beside them, at the commit where the run
record says. Slow corner is 1.08 V, 125 C.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, `func` and `bist`, slow corner with OCV | 106 MHz, WNS >= 0 | placed WNS -0.127 ns (aim at placement: -0.47 ns); after the clock tree -0.829 ns, all on the SPI chip-select recovery checks; not routed | columns-4 |
| Period | at most 26,000 cycles | 23,736 | bench `test=workload` |
| Search, one satellite at one bin | at most 580,000 cycles at 8 outputs | 556,072 | bench `test=workload` |
| Static IR drop per rail at 1.25 x combine-pass power | under 2% | not measured | |
| Supply current density | under 60% of the LEF DC limit | not measured | |
| Clock trunk width | at least 2 x minimum | not built | |
| Clock insertion delay, skew | under 3.5 ns, under 0.6 ns | 3.325 ns, 0.626 ns at the slow corner with placement parasitics (an estimate before routing) | columns-4 |
| Idle standard-cell power | under 15% of the combine pass | not measured | |
| Memory BIST | passes on every macro in final-netlist simulation | passes on the RTL; the project check `bist-netlist` passed on the synthesized netlist of an earlier RTL; no final netlist yet | bench `test=bist` |
| Utilization | 52% of the area left by macros and halos | 36.4% | columns-3 |

## Repository

| Path | Contents |
|---|---|
| doc/plan.rst | design specification: data flow, arithmetic, memories, clocks, floorplan, power grid |
| doc/interface.rst | pins, SPI protocol, registers, operations and resets |
| doc/design_review.rst | review cases, fixes and the tests that cover them |
| rtl/ | SystemVerilog, one module per file, top `acq_chip` |
| model/ | bit-exact reference model (Python) and the case generator |
| tb/ | self-checking top-level testbench |
| tests/ | model self-test, unit benches, bench cases |
| constraints/ | one SDC per mode (`func`, `bist`, `shift`) |
| flow/ | implementation scripts on OpenROAD-flow-scripts |
| signoff/ | sign-off configuration, locked limits, pending items, project checks |
| runs/ | run table, run records, layout picture |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run signoff/acq_chip.toml`
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model self-test, unit benches, bench, coverage and mutants under sign-off, flow through global placement with its checks, early sign-off on the placed database |
| `make cases` | regenerate the bench cases in tests/cases from the model |
| `make place` | synthesis, floorplan with pads, macros and grid, global placement |
| `make signoff` | the whole flow to GDS, then `signoff run` and the project checks |
