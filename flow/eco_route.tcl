# Slew, capacitance, fanout and setup ECO and routing, slow corner

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach view {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} {
  read_liberty $kit/lib/$view.lib
}
foreach size {1024x64 512x64} {
  read_liberty build/flow/views/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ECO_OUTPUT)/6_0_hold.odb
read_sdc constraints/acq_chip_flow.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/fastroute.tcl
source flow/slack_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUTPUT)/eco.spef
read_spef $::env(ECO_OUTPUT)/eco.spef
report_slack eco_before slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Split clock nets that drive more than eight pins, the kit's fanout limit
proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "clock load $name not found" }
  return $pin
}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [pin_of $iterm]
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_split -net_name clock_split_net \
      -location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]]
    incr split
  }
}
puts "split clock nets with $split buffers"

# Repair slew, capacitance, fanout and setup on the extracted wires
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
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

# Write the database before extraction, which drops the router's minimum-area patches
write_db $::env(ECO_OUTPUT)/6_1_fill.odb
write_sdc $::env(ECO_OUTPUT)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUTPUT)/eco.spef
read_spef $::env(ECO_OUTPUT)/eco.spef
report_slack eco_after slow
