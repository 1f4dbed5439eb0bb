# Modes and scan input budget of releases 1.0 to 1.2

[[mode]]
name = "func"
sdc = ["constraints/acq_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_chip_shift.sdc"]

# The tester changes the scan inputs 3.0 ns after its clock edge and, in shift mode, the
# front-end pins 2.0 ns after it, with no tolerance
[[timing.port]]
name = "scan_in*"
input_ns = [3.0, 3.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [2.0, 2.0]
