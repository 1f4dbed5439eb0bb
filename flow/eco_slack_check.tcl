# Slack of a routed database on its own extraction
# Exits with status 3 when setup or hold is negative at either corner, so that make
# runs a last repair pass.

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
foreach corner {slow fast} {
  set views [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  } $corner]
  foreach view [lrange $views 0 1] {
    read_liberty -corner $corner $kit/lib/$view.lib
  }
  foreach size {1024x64 512x64} {
    read_liberty -corner $corner build/flow/views/RM_IHPSG13_1P_${size}_c2_bm_bist_[lindex $views 2].lib
  }
}
read_db $::env(SLACK_ODB)
# A release may add its own constraint files after the flow's
set sdc_files [expr {[info exists ::env(SLACK_SDC)] ? $::env(SLACK_SDC) : "constraints/acq_chip_flow.sdc"}]
foreach sdc $sdc_files { read_sdc $sdc }
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
source flow/rc_corners.tcl

# Extract and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLACK_SPEF)
foreach corner {slow fast} {
  read_corner_spef $::env(SLACK_SPEF) $corner $corner
}
set negative 0
foreach corner {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  puts [format "eco slack: %s setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} { set negative 1 }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$negative} {
  puts "eco slack: negative slack, a last repair pass follows"
  exit 3
}
puts "eco slack: no negative slack, no last repair"
