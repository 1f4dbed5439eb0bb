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
# Cells that the ECO adds to the clock tree or removes, written by flow/eco_frozen.py
except = [
  "eco_repair_clock_0", "eco_repair_clock_1", "eco_repair_clock_2", "u_core.u_capture.request_toggle$_DFFE_PN0P_", "u_core.u_capture.request_toggle_seen$_DFF_PN0_", "u_core.u_capture.run_seen_kept$_DFF_PN0_",
  "u_core.u_capture.u_ack_toggle_sync.q$_DFF_PN0_", "u_core.u_capture.u_ack_toggle_sync.stage1$_DFF_PN0_", "u_core.u_capture.u_request_toggle_sync.q$_DFF_PN0_", "u_core.u_capture.u_request_toggle_sync.stage1$_DFF_PN0_", "u_core.u_sequencer.bist_clock_enable$_DFF_PN0_", "u_core.u_sequencer.buf_user$_DFF_PN0_",
  "u_core.u_sequencer.capture_clock_enable$_DFF_PN0_", "_102551_", "_102578_", "_136161_", "_136153_", "_136178_",
  "_136177_", "_137471_", "_137473_", "_137478_", "_137480_", "_137483_",
  "_137482_", "_137493_", "_137500_", "_137506_", "_137514_", "_148940_",
  "_148937_", "_137386_", "_137384_", "_137382_", "_137362_", "_137403_",
  "_137401_", "_137360_", "_137407_", "_137399_", "_137405_", "_137415_",
  "_137413_", "_137378_", "_137423_", "_137419_", "_137411_", "_137429_",
  "_137427_", "_137454_", "_137390_", "_137460_", "_137466_", "_137518_",
  "_137516_", "fanout5234", "_136227_", "_136225_", "_102597_", "_102581_",
  "_148908_", "_148906_", "_136773_", "_136771_", "_136777_", "_136769_",
  "_136775_", "_136781_", "_136779_", "_102497_", "_136167_", "_136159_",
  "_102595_", "_102593_", "_136163_", "_136157_", "_102422_", "_136175_",
  "_136223_", "_136169_", "_136151_", "_136180_", "_136173_", "_136149_",
  "_102420_", "_102415_", "_102413_", "_102591_", "_102576_", "_102574_",
  "_102556_", "_102572_", "_102560_", "_102571_", "_102547_", "_102545_",
  "_102544_", "_102418_", "_102411_", "_102409_", "_102403_", "_102542_",
  "_102539_", "_102537_", "_102535_", "_102531_", "_102529_", "_102527_",
  "_102525_", "_102522_", "_102508_", "_102401_", "_102399_", "_102395_",
  "_102392_", "_102390_", "_102506_", "_102504_", "_102501_", "_102499_",
  "fanout5235", "_102493_", "_102587_", "_102569_", "_102554_", "_102568_",
  "_102565_", "_102552_", "_102387_", "_102585_", "_102583_", "_102491_",
  "_102489_", "_102487_", "_102485_", "_102483_", "_102405_", "_151691_",
  "_151707_", "_151706_", "_135157_", "_102634_", "_102638_", "_102640_",
  "_135151_", "_149010_", "_149009_", "_149015_", "_149014_",
]
reason = "The ECO adds 10 flip-flops as new clock sinks (the capture start toggle with its synchronizers and copies, and the sequencer's clock enables, which no longer share a flip-flop with the busy bits), clocked from 3 leaf buffers of their own on their units' branches so that no leaf goes over the fanout limit of 8, and removes the 136 gates of the old cones that no register reads once the changed inputs take their new cones."
# End of the cells written by flow/eco_frozen.py

# Size of the change, reported without a bar
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
