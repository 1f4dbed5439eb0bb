include = ["signoff/acq_chip.limits.toml", "signoff/acq_chip_common.toml"]
name = "acq_chip_repairs"
design = "eco/repairs/design.json"
patience = 4

# The patched RTL's synthesis and the layout after the repair ECO
[files]
synth = "build/flow/results/ihp-sg13g2/acq_chip/repairs/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq_chip/repairs_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq_chip/repairs_eco/6_final.gds"

# Modes, each with the scan input window read after its own constraints
[[mode]]
name = "func"
sdc = ["constraints/acq_chip_func.sdc", "constraints/acq_chip_scan_window.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_chip_bist.sdc", "constraints/acq_chip_scan_window.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_chip_shift.sdc", "constraints/acq_chip_scan_window.sdc", "constraints/acq_chip_shift_window.sdc"]

# The tester drives the scan inputs from 2.0 to 3.0 ns after its clock edge and, in shift
# mode, the front-end pins from 1.0 to 2.0 ns after it
[[timing.port]]
name = "scan_in*"
input_ns = [2.0, 3.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [1.0, 2.0]

# Capture start toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.request_toggle"]
reason = "The start toggle flips once at each capture start, one cycle before the request rises, and is synchronized into clk_sample by a two-stage synchronizer (design specification, Clocks, resets and modes)."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.request_toggle_seen"]
reason = "The start toggle, once the packer has restarted on it, returns to clk_core through a second two-stage synchronizer and qualifies the words of this capture alone (design specification, Clocks, resets and modes)."

# Release 1.2's final layout
[frozen]
start = "build/flow/results/ihp-sg13g2/acq_chip/spare_cells_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 300
