# Scan shift mode

# Create the tester clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the chains in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/acq_chip_common.sdc

# Front end
# The tester drives the front-end pins beside the scan inputs, 2 ns after its clock,
# so the 220 ns of the sample period do not apply against the 40 ns tester clock.
set_input_delay {*}$sample_outside -max 2.0 [get_ports {fe_i[*] fe_q[*]}]
set_input_delay {*}$sample_outside -min 2.0 [get_ports {fe_i[*] fe_q[*]}]

source constraints/acq_chip_scan.sdc

# Scan outputs
# The chain outputs pass an AND gate with test_mode, so they are constant outside test.
for {set chain 0} {$chain < 13} {incr chain} {
  set_output_delay {*}$core_outside -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$sample_outside -max 10.0 [get_ports {scan_out[13]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {scan_out[13]}]
set_output_delay {*}$spi_outside -max 10.0 [get_ports {scan_out[14]}]
set_output_delay {*}$spi_outside -min 0.0 [get_ports {scan_out[14]}]
