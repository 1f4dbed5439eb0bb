# Hold repair at the fast corner and routing of the ECO

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach view {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C} {
  read_liberty $kit/lib/$view.lib
}
foreach size {1024x64 512x64} {
  read_liberty build/flow/views/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(ECO_OUTPUT)/6_0_repaired.odb
read_sdc constraints/acq_chip_flow.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/fastroute.tcl
source flow/slack_report.tcl
set block [ord::get_db_block]

# Repair hold on the extracted wires that the slow session left in place
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack eco_fast_before fast
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Route every signal net again
# An incremental global route of about 5,000 changed nets had not finished after 22
# minutes, and one with the balance's delay chains stopped on an edge overflow
# (GRT-0228), so the whole design is routed again from the repaired placement.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "rerouting $destroyed nets"
source flow/route_layers.tcl
global_route -congestion_iterations 30 -verbose
repair_antennas -iterations 5
set route_args [list -output_drc $::env(ECO_OUTPUT)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets, up to three rounds
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack eco_after fast
write_db $::env(ECO_OUTPUT)/6_1_fill.odb
write_sdc $::env(ECO_OUTPUT)/6_1_fill.sdc
