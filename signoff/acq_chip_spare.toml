include = ["signoff/acq_chip.limits.toml", "signoff/acq_chip_common.toml", "signoff/acq_chip_modes.toml"]
name = "acq_chip_spare"
design = "eco/spare_cells/design.json"
patience = 4

# The patched RTL's synthesis and the layout after the spare cell ECO
[files]
synth = "build/flow/results/ihp-sg13g2/acq_chip/spare_cells/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq_chip/spare_cells_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq_chip/spare_cells_eco/6_final.gds"

# Release 1.1's final layout
[frozen]
start = "build/flow/results/ihp-sg13g2/acq_chip/search_exponent_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Spare flip-flops and removed gates, written by flow/spare_frozen.py
except = [
  "spare_regs_1_flop0", "spare_regs_1_flop1", "spare_regs_2_flop0", "spare_regs_2_flop1", "spare_sequencer_1_flop0", "spare_sequencer_1_flop1",
  "spare_spi_1_flop0", "spare_spi_1_flop1", "spare_fft_1_flop0", "spare_fft_1_flop1", "spare_fft_2_flop0", "spare_fft_2_flop1",
  "spare_correlator_1_flop0", "spare_correlator_1_flop1", "spare_combiner_1_flop0", "spare_combiner_1_flop1", "spare_combiner_2_flop0", "spare_combiner_2_flop1",
  "spare_combiner_3_flop0", "spare_combiner_3_flop1", "spare_capture_1_flop0", "spare_capture_1_flop1", "spare_bist_1_flop0", "spare_bist_1_flop1",
]
reason = "clock_tree counts the 24 spare flip-flops of the 12 spare clusters as added sinks, although their clocks are tied low and no clock reaches them."
# End of the cells written by flow/spare_frozen.py

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 300
