# Scan input window

# The tester drives every scan input from 2.0 to 3.0 ns after its clock edge, an edge
# tolerance of 1.0 ns. The minimum lies below the slow corner's clock insertion delay of
# about 3.1 ns, so hold at each chain head rests on the pad and wire delay of its path
# and, where that falls short, on a hold buffer in front of the head. Read after the
# mode's own constraints, whose scan budget of acq_chip_scan.sdc this minimum replaces.
for {set chain 0} {$chain < 13} {incr chain} {
  set_input_delay -clock clk_core -min 2.0 [get_ports "scan_in\[$chain\]"]
}
set_input_delay -clock clk_sample -min 2.0 [get_ports {scan_in[13]}]
set_input_delay -clock spi_sclk -min 2.0 [get_ports {scan_in[14]}]
