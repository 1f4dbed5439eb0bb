# Clock tree and slack after a stage

source flow/open_placed.tcl
source flow/slack_report.tcl
set ::clock_tree_built 1
read_sdc constraints/acq_chip_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Extract a routed database, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  # The timer reads the extracted wires only from a SPEF
  set spef [file join $::env(FLOW_REPORTS) clock_report_$corner.spef]
  write_spef $spef
  source flow/rc_corners.tcl
  read_corner_spef $spef $corner
} else {
  estimate_parasitics -placement
}
report_slack $::env(STAGE)_$corner $::env(MODE)

# Measure insertion delay and skew over every clk_core flip-flop and SRAM clock pin
set sinks [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock==1"]
set late {}
set early {}
foreach pin $sinks {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set late [lsort -real $late]
set early [lsort -real $early]
set insertion [lindex $late end]
set skew [expr {max([lindex $late end] - [lindex $late 0], [lindex $early end] - [lindex $early 0])}]
puts [format "$::env(STAGE) $corner clk_core: %d sinks, insertion %.3f ns, skew %.3f ns (late %.3f to %.3f, early %.3f to %.3f)" \
  [llength $sinks] $insertion $skew [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
