include = ["signoff/acq_chip.limits.toml", "signoff/acq_chip_common.toml", "signoff/acq_chip_modes.toml"]
name = "acq_chip_eco"
design = "eco/search_exponent/design.json"
patience = 4

# The patched RTL's synthesis and the layout after the search exponent ECO
[files]
synth = "build/flow/results/ihp-sg13g2/acq_chip/search_exponent/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acq_chip/search_exponent_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acq_chip/search_exponent_eco/6_final.gds"

# Release 1.0's final layout
[frozen]
start = "build/flow/results/ihp-sg13g2/acq_chip/final_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Cells that the ECO adds to the clock tree or removes, written by flow/eco_frozen.py
except = [
  "eco_exponent_clock", "u_core.u_regs.search_exponent_last[0]$_DFFE_PN0P_", "u_core.u_regs.search_exponent_last[1]$_DFFE_PN0P_", "u_core.u_regs.search_exponent_last[2]$_DFFE_PN0P_", "u_core.u_regs.search_exponent_last[3]$_DFFE_PN0P_", "u_core.u_regs.search_exponent_last[4]$_DFFE_PN0P_",
  "u_core.u_regs.search_exponent_last[5]$_DFFE_PN0P_", "_148219_", "_148217_", "_148185_", "_148183_", "_148181_",
  "_148177_", "_148175_", "_148173_", "_148171_", "_148215_", "_148208_",
  "_148206_", "_148213_", "_148212_", "_148168_", "_148362_", "_148360_",
  "_148347_", "_148341_", "_148339_", "_148337_", "_148335_", "_148333_",
  "_148331_", "_148329_", "_148327_", "_148323_", "_148322_", "_148326_",
  "_148325_", "_148361_", "_148406_", "_148404_", "_148402_", "_148400_",
  "_148398_", "_148396_", "_148394_", "_148392_", "_148390_", "_148388_",
  "_148386_", "_148385_", "_148383_", "_148381_", "_148374_", "_148365_",
  "_148372_", "_148367_", "_148457_", "_148454_", "_148412_", "_148411_",
  "_148410_", "_148452_", "_148439_", "_148434_", "_148432_", "_148428_",
  "_148426_", "_148430_", "_148429_", "_148425_", "_148423_", "_148422_",
  "_148420_", "_148419_", "_148450_", "_148443_", "_148445_", "_148418_",
  "_148416_", "_148414_", "_148456_", "_148507_", "_148505_", "_148503_",
  "_148501_", "_148493_", "_148499_", "_148496_", "_148492_", "_148559_",
  "_148557_", "_148555_", "_148553_", "_148551_", "_148542_", "_148537_",
  "_148541_", "_148549_", "_148544_", "_148548_", "_148535_", "_148516_",
  "_148510_", "_148512_", "fanout6611", "_148509_", "_148618_", "_148616_",
  "_148614_", "_148612_", "_148605_", "_148603_", "_148601_", "_148607_",
  "_148584_", "_148582_",
]
reason = "The ECO adds the 6 SEARCH_EXPONENT flip-flops as new clock sinks, clocked from their own leaf buffer eco_exponent_clock on the register file's gated branch so that no leaf goes over the fanout limit of 8, and removes the 109 gates of the old read-multiplexer cones that no register reads once the changed read-data inputs take their new cones."
# End of the cells written by flow/eco_frozen.py

# Size of the change
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 300
