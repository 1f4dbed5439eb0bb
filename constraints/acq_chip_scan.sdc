# Scan inputs

# Chains 0 to 12 are clocked by clk_core, chain 13 by clk_sample and chain 14 by spi_sclk.
# Every mode times them, because a scan data pin keeps its checks whatever scan_en is.
# The tester changes them 3 ns after its clock edge, later than the tree's insertion
# delay, so that the chain heads need no hold delay, and early enough for the core period.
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
