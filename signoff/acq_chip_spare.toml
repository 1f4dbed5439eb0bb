include = ["signoff/acq_chip.limits.toml", "signoff/acq_chip_common.toml"]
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

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 300
