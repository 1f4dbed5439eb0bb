# Board, ports and crossings

# Model the board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Limit the SRAM read data loads
# The SRAM views state 6.4e-14 pF on A_DOUT, a value in farads, so each pin is held
# to 0.064 pF here.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port delays count from each clock's edge at its pad, as the board sees them.

# Front end
set sample_outside [list -clock clk_sample]
set_input_delay {*}$sample_outside -max 220.0 [get_ports {fe_i[*] fe_q[*]}]
set_input_delay {*}$sample_outside -min 2.0 [get_ports {fe_i[*] fe_q[*]}]

# SPI
# The host changes MOSI and CS_N on the falling edge and MISO is sampled on the rising edge.
set spi_outside [list -clock spi_sclk]
set_input_delay {*}$spi_outside -clock_fall -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_outside -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_outside -max 8.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# Chip select switches the MISO driver directly. The host samples MISO first in the data
# phase, 16 SCLK periods after chip select falls, and needs the driver off within one
# SCLK period after it rises, so this path is bounded to one SCLK period.
set_max_delay 40.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Asynchronous pins
# rst_n asserts at any time and is released through the reset synchronizers, so its
# paths are bounded to one core period and not timed for hold.
set_max_delay 9.433 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host reads without a clock, so it is bounded to one core
# period and not timed for hold.
set_max_delay 9.433 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# Clock domain crossings
# The sample word is held for 16 sample periods and qualified by a toggle synchronizer,
# so it only needs to settle within one core period.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# The capture run level enters the sample domain through a synchronizer.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# SPI write data and read address are held and qualified by toggle synchronizers into
# the core.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]

# SPI read data is held in the core and qualified by an acknowledge toggle synchronized
# in the SPI domain.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
