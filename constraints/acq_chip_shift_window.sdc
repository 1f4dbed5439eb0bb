# Front-end window in shift

# The tester drives fe_i and fe_q from 1.0 to 2.0 ns after its clock edge, with the
# scan inputs' edge tolerance of 1.0 ns. Read after acq_chip_shift.sdc.
set_input_delay -clock clk_sample -min 1.0 [get_ports {fe_i[*] fe_q[*]}]
