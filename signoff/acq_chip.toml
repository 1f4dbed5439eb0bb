include = ["signoff/acq_chip.limits.toml", "signoff/acq_chip_common.toml", "signoff/acq_chip_modes.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/acq_chip/final_eco/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq_chip/final_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq_chip/final_eco/6_final.gds"
