# Scan inputs

# Chains 0 to 12 are clocked by clk_core, chain 13 by clk_sample and chain 14 by spi_sclk.
# Every mode times them, because a scan data pin keeps its checks whatever scan_en is.
# Releases 1.0 to 1.2 take them changing exactly 3 ns after the tester's clock edge, with
# no tolerance. At the slow corner the tree's insertion delay reaches 3.1 ns, and hold at
# the chain heads rests on the pad and wire delay of each path. acq_chip_scan_window.sdc
# gives release 1.3 a window.
set core_outside [list -clock clk_core]
for {set chain 0} {$chain < 13} {incr chain} {
  set_input_delay {*}$core_outside -max 3.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 3.0 [get_ports "scan_in\[$chain\]"]
}
set sample_outside [list -clock clk_sample]
set_input_delay {*}$sample_outside -max 3.0 [get_ports {scan_in[13]}]
set_input_delay {*}$sample_outside -min 3.0 [get_ports {scan_in[13]}]
set spi_outside [list -clock spi_sclk]
set_input_delay {*}$spi_outside -max 3.0 [get_ports {scan_in[14]}]
set_input_delay {*}$spi_outside -min 3.0 [get_ports {scan_in[14]}]
