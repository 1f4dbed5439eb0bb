include = ["signoff/acq_chip.limits.toml", "signoff/acq_chip_common.toml", "signoff/acq_chip_modes.toml"]
name = "acq_chip_revision_trial"
design = "eco/spare_cells/design.json"
patience = 4

# Release 1.2's synthesis and the trial layout, REVISION 0x0103 by wiring alone
[files]
synth = "build/flow/results/ihp-sg13g2/acq_chip/spare_cells/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq_chip/revision_trial/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq_chip/revision_trial/6_final.gds"

# Release 1.2's final layout, whose cells, fill and places must all stay
[frozen]
start = "build/flow/results/ihp-sg13g2/acq_chip/spare_cells_eco/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
