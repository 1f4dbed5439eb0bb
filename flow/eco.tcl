# Timing and slew ECO on the routed database, slow corner

# Load one corner, as sign-off times them
# With both corners in one session the fast hold checks took the slow clock latency and
# read up to 1.0 ns worse than sign-off, which asked for 578 hold buffers that crowded
# the WORK0 to WORK1 channel (run final).
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach view {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} {
  read_liberty $kit/lib/$view.lib
}
foreach size {1024x64 512x64} {
  read_liberty build/flow/views/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
puts "reading $::env(ECO_INPUT)"
read_db $::env(ECO_INPUT)/6_final.odb
read_sdc constraints/acq_chip_flow.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
# Keep the platform's and the flow's cells out of repair
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/fastroute.tcl
source flow/slack_report.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack eco_before all
report_check_types -max_slew -max_capacitance -max_fanout -violators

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

remove_fillers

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

# Balance the clock branches again on the extracted wires
# The tree step balances on placement estimates, which read the insertion delay about
# 1.3 ns longer than extraction and left 0.83 ns of skew in the routed tree (run final).
source flow/clock_balance.tcl

# Repair on the extracted wires
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(ECO_OUTPUT)/6_0_repaired.odb
