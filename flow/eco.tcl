# Hold ECO on the routed database, fast corner

# Load one corner a session, as sign-off times them
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach view {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C} {
  read_liberty $kit/lib/$view.lib
}
foreach size {1024x64 512x64} {
  read_liberty build/flow/views/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
puts "reading $::env(ECO_INPUT)"
read_db $::env(ECO_INPUT)/6_final.odb
read_sdc constraints/acq_chip_flow.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
# Keep the platform's and the flow's cells out of repair
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/slack_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rename nets that share an instance's name
# The tree step's delay buffers and their nets were given the same names, which a
# Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "renamed $renamed nets"

# Repair hold on the extracted wires first, before the slow session's edits
# The timer takes extracted wires only through a SPEF. Timed without them, hold read
# about 2,700 endpoints short where sign-off found four (run final).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUTPUT)/eco.spef
read_spef $::env(ECO_OUTPUT)/eco.spef
report_slack eco_hold_before fast
remove_fillers
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
write_db $::env(ECO_OUTPUT)/6_0_hold.odb
