# Ilmenau-ACQ

Ilmenau-ACQ is a snapshot GNSS acquisition chip in IHP SG13G2. A host wakes it
over SPI, it captures 16 ms of 2-bit I/Q samples from the RF front end, searches
one GPS L1 C/A or BeiDou B1I satellite at one coarse Doppler bin, and reports
code phase, Doppler sub-bin and data-bit alignment in an eight-entry peak list.
The core runs at 106 MHz, holds 40,295 logic cells (run closure-2's netlist) and
13 SRAM macros, and is implemented flat in a 64-pad ring. Its headline target
is supply electromigration, derated for 125 C and 15 years.

![Cells by unit and the clk_core trunk, run closure-2](runs/closure-2_units.png)

The picture is the routed database of run closure-2 before fill
(`make unit-picture`). The SRAMs stand in two columns against the west and east
core edges, their pins facing 80 um channels. The engine (FFT, correlator and
code generator) fills the north half of the central column and the combiner the
south half, with the control logic and the BIST between them. The capture unit
lies along the west edge of the column's north half, towards the front-end pads
and the burst buffers. The clk_core trunk (red) runs from its pad on the west
side, through a buffer at the core edge, to the clock gates at the centre and
along the channels.
The filled GDS of run final is in runs/final_layout.png.

## Status

The design is not signed off. The last whole run, closure-2, rebuilt every
stage from a clean checkout with an empty build folder and ran sign-off and the
project checks on its result (record runs/closure-2.rst). Sign-off ended
`SIGNOFF FAIL`: 23 checks pass, among them LVS, antenna, equivalence, gate-level
simulation with the BIST test, power and IR drop; electrical is open on its
pending row; slack, clocks, routing and DRC fail. Each open item stands in
signoff/pending with its figure and cause:

- Setup misses by 0.327 ns at the slow corner on 65 endpoints of the FFT's input
  registers. The ECO read its own extraction at the nominal RC, where sign-off
  reads the slow corner at maximum RC (capacitance x1.12), so it saw +0.149 ns.
  The flow now reads its extraction the same way (commit ffb8f33), and its
  report of the same layout then gives -0.327 ns, but no ECO has run with it.
  Hold passes at every corner (+0.054 ns at the fast corner).
- SRAM input slews in the channels where two SRAMs face each other (84 pins
  over at the slow corner), where the router takes long detours.
- Clocks: one register clock pin at 524 ps against 150 ps (typical corner), and
  port skew 0.558 ns against 0.5 ns at CODE's `bist_enable` register.
- Routing: two Metal2 shorts between the clk_core pad net and the pad's own
  metal, where the ECO's router drew the pin access at the trunk rule's width.
- DRC: TopVia2 arrays over the bond pads of the north VDD pads (Pad.kR). The
  pad-strap step now keeps them out of every bond pad (commit fef22b5), not yet
  through a full run.

The project checks on that run: check-em, check-idle-power (9.2%),
check-top-layer, check-utilization (53.12%), power-windows, scan-shift-sim,
reset-xcheck and bist-netlist pass. check-clock fails on skew (1.225 ns, from the
SRAM clock advance that BANK0's read path needs) and check-trunk on 2 of 780
trunk segments.

IR drop and supply electromigration, the headline, meet their limits with wide
margins: sign-off's IR check passes on run closure-2 (VDD 0.29%, 3.11 mV, in the
combine pass) and check-em finds every strap, ring, via array and pad
connection below 60% of the LEF limit at 1.25 times the run's power.

The RTL is frozen at commit 9d4b003 (`git log -1 -- rtl`): a later RTL change
needs a reason from a report, a review or a failing test, given in its commit.
The outline is fixed at the same point: a core of 2271.84 x 2271.78 um
(5,161,121 um2) in a die of 3150 x 3150 um (9,922,500 um2), set from 52%
utilization of the area that the SRAMs and their 30 um halos leave
(doc/plan.rst, Core size).

## Release 1.0

Release 1.0 is not made. Its run would be run closure-2, whose sign-off ended
`SIGNOFF FAIL`, so `signoff run signoff/acq_chip.toml --release`, whose bars
allow nothing open, was not run on it. The hand-off views of that run were
built and loaded (`make handoff`, `make handoff-check`, both passing; record
runs/closure-2.rst), and the pad list and the supply currents in
doc/integration.rst come from it. Each open item, with its figure and cause, is
listed under Status and in signoff/pending.

## Targets

Figures are from run closure-2 (clean checkout; flow of commit b9e782d to the
finish stage, ECO of commits 2433a44 and 20f99ec, sign-off and project checks
on commit 32479c0), unless the row names another run. Slow corner is 1.08 V,
125 C.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, `func` and `bist`, slow corner with OCV | 106 MHz, setup and hold slack >= 0 | setup -0.327 ns (65 endpoints, correlator to the FFT's work1_din); hold +0.199 ns slow, +0.054 ns fast | sign-off `slack` |
| Period | at most 26,000 cycles | 23,736 | bench `test=workload` |
| Search, one satellite at one bin | at most 580,000 cycles at 8 outputs | 556,072 | bench `test=workload` |
| Static IR drop per rail at 1.25 x the power of each window | under 2% | VDD 0.29% in the combine pass (sign-off `ir`); worst window 0.40% (VDD, pass B) over 17 windows | sign-off `ir`, `power-windows` |
| Supply current density at 1.25 x each window's current | under 60% of the LEF DC limit | worst element 25.6% (a Metal1 VDD rail in pass B) over 17 windows; check-em passes | `power-windows`, `check-em` |
| Clock trunk width | at least 2 x minimum | 2 of 780 segments at minimum width (a clock-gate feed net's pin access) | `check-trunk` |
| Clock insertion delay, skew | under 3.5 ns, under 0.6 ns | 3.421 ns; skew 1.225 ns, from BANK0's SRAM clock taken 0.7 ns early for its read path | `check-clock` |
| Idle standard-cell power | under 15% of the combine pass | 9.2% | `check-idle-power` |
| Memory BIST | passes on every macro in final-netlist simulation | BIST_PASS with BIST_RESULT clear on all 13 macros in the netlist simulation; sign-off `gatesim` passes the BIST test | `bist-netlist`, sign-off `gatesim` |
| Utilization | 52% of the area left by macros and halos | 53.12% | `check-utilization` |
| Signal wiring above Metal5 | none but the 44 bond pads | none in 55,063 nets, 44 ports pinned on their bond pads | `check-top-layer` |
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
| `make eco` | the finish stage with seal ring and fill, then the ECO on the routed database and a new GDS |
| `make picture` | the layout picture of the final GDS in runs/ |
| `make unit-picture` | a picture of the routed database before fill, cells coloured by unit and the clk_core trunk drawn |
| `make signoff` | the whole flow to GDS, then `signoff run` and the project checks |
| `make -f signoff/scripts.mk project-checks` | the project's own checks on the final database and the last sign-off run |
| `make handoff`, `make handoff-check` | the hand-off views in build/handoff/ with their manifest, then each view loaded as its user would |
| `make pad-list` | runs/pad_list.csv from the final database |
