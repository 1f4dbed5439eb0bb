# ECO on the routed database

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
set pass $::env(ECO_PASS)
puts "ECO pass $pass on $::env(ECO_DB)"
read_db $::env(ECO_DB)
# A release may add its own constraint files after the flow's
set sdc_files [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/acq_chip_flow.sdc"}]
foreach sdc $sdc_files { read_sdc $sdc }
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
# Keep the platform's and the flow's cells out of repair
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/fastroute.tcl
source flow/route_layers.tcl
source flow/slack_report.tcl
source flow/rc_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires
# The timer takes extracted wires only through a SPEF.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_OUTPUT)/$name.spef
  foreach corner {slow fast} {
    read_corner_spef $::env(ECO_OUTPUT)/$name.spef $corner $corner
  }
}

# Estimate every net from its placement first
# The timer keeps the extracted wires of the nets in the SPEF, read below, and the
# repair estimates each net that it makes or changes from its Steiner tree. Read from a
# SPEF alone, a new net had no wire at all: run closure's ECO put a buf_1 before 19
# loads that read 821 fF once routed, and setup went from -0.471 to -3.356 ns.
estimate_parasitics -placement

# Extract the routed database in a session of its own
# Extraction orders the wires again, and the router then reads the wires that the ECO
# keeps as diagonal segments (DRT-1010).
exec openroad -threads [thread_count] -no_init -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_corner_spef $::env(ECO_OUTPUT)/${pass}_before.spef $corner $corner
}

# Rename nets that share an instance's name, which a Verilog netlist cannot hold
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "renamed $renamed nets"

report_slack ${pass}_before slow
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note each net's pins, their places and cells, to find the nets that the repair touches
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
# Take the wires off every routed net whose pins changed since the note
proc unwire_changed {block before} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [connections $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [connections $net] }
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Trim the core clock's skew and clock SRAMs earlier where their read paths miss
source flow/clock_trim.tcl

# Drive long routed nets from a strong buffer beside their driver
# The channels between BUF0 and BUF1 and between WORK0 and WORK1 hold the pins of two
# SRAMs, and the router reached some of their nets round the core's north edge (2,245 um
# of wire for a 567 um span, 7.7 ns of slew behind an o21ai_1 in run closure). The
# repair estimates a net from its Steiner tree and left them. Each signal net whose
# extracted wire breaks a slew or capacitance limit, and that has no port, gets a
# sg13g2_buf_8 at its driver pin before all of its loads; an SRAM output, whose limit
# is 64 fF and whose read path is short of time, gets a sg13g2_buf_4. Run closure-2's
# ECO looked a net up by the timer's name, which escapes a bus bit's brackets, so every
# bus net (158 SRAM outputs over 64 fF at sign-off's slow corner among them) was passed
# over; the net is now taken from the pin. An SRAM input whose slew breaks its limit
# (0.595 ns at the slow corner) gets a sg13g2_buf_4 beside it instead: after the first
# pass of run closure-3, 159 of the 194 pins over their slew limit in the flow's report
# were SRAM inputs, most of them A_DIN of BANK0 to BANK3 and the BIST address bus, at the
# end of nets whose driver that pass had made strong.
# The timer pin of a database pin (the timer escapes a bus bit's brackets)
proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {[llength $pin] != 1} { error "load $name not found" }
  return $pin
}
# The cell for each long net
# Run closure-5's four passes put 456 of these drivers in, 244 of them sg13g2_buf_8, and
# the layout ended 118 um2 of cells above the utilization band. A net of at most
# 0.6 pF, extracted at the slow corner, gets a sg13g2_buf_4, half of its 1.2 pF limit,
# unless its driver has less than 0.3 ns of setup slack; the rest keep the sg13g2_buf_8.
# Of the 269 nets driven by standard cells with a slew or capacitance miss on run
# closure-5's routed layout (nets to SRAM inputs among them), 220 stood at or below
# 0.6 pF (median 0.454 pF). An SRAM output keeps its sg13g2_buf_4.
proc drive_cell {db_net driver} {
  if {[[[$driver getInst] getMaster] getType] eq "BLOCK"} { return sg13g2_buf_4 }
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} { error "eco drive: net [$db_net getName] not found by the timer" }
  set cap [$net capacitance [sta::find_scene slow] max]
  set slack [get_property [pin_of $driver] slack_max]
  if {![string is double -strict $slack]} { return sg13g2_buf_8 }
  if {$cap <= 0.6e-12 && $slack >= 0.3} { return sg13g2_buf_4 }
  return sg13g2_buf_8
}
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set long_nets [dict create]
set long_cells [dict create]
set sram_inputs [dict create]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]] }
  if {[llength $pin] != 1} { error "eco drive: pin $pin_name not found" }
  set db_pin [sta::sta_to_db_pin $pin]
  set db_net [$db_pin getNet]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
  if {[$db_pin isInputSignal] && [[[$db_pin getInst] getMaster] getType] eq "BLOCK"} {
    set pin_name "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
    dict set sram_inputs [list [$db_net getName] $pin_name] $pin_name $db_pin
  } else {
    dict set long_nets [$db_net getName] $db_net
    dict set long_cells [$db_net getName] [drive_cell $db_net $driver]
  }
}
# SRAM inputs within 10% of the limit are taken too: after the fourth-pass trial on run
# closure-3, the last slew misses were SRAM inputs at 0.60 to 0.62 ns that the pass before
# had left just inside the limit. The limit is the SRAM views' max_transition.
set sram_slew_limit 0.5952
set near 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set db_net [$iterm getNet]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set key [list [$db_net getName] $pin_name]
    if {[dict exists $sram_inputs $key]} continue
    set slew [get_property [pin_of $iterm] slew_max]
    if {![string is double -strict $slew] || $slew <= 0.9 * $sram_slew_limit} continue
    dict set sram_inputs $key $pin_name $iterm
    incr near
  }
}
puts "found $near SRAM inputs within 10% of their slew limit"
# Their wires go before the incremental global route starts, as every net changed ahead
# of it does.
dict for {name db_net} $long_nets {
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
}
dict for {key pins} $sram_inputs {
  set db_net [$block findNet [lindex $key 0]]
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
}

# Repair slew, capacitance, fanout, setup and hold on the extracted wires at both corners
remove_fillers
global_route -start_incremental

# Estimate again, then read the extraction again
# Removing the fillers and starting the incremental route can leave nets waiting for a
# new estimate, and the next edit then stops (EST-0104, in a second pass in which no
# SRAM clock cell was removed).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_corner_spef $::env(ECO_OUTPUT)/${pass}_before.spef $corner $corner
}
trim_apply

# Split clock nets that drive more than eight pins, the kit's fanout limit
# The tree builder leaves the roots of some small trees above it (bist_clk 32 and
# spi_sclk 16 loads in run closure). Each group of loads, taken in order of x, gets a
# sg13g2_buf_16 at its centre.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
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
  puts "split [$net getName]: [llength $loads] loads in groups of up to $size"
}
puts "split clock nets with $split buffers"

# Drive slow SRAM inputs from a buffer beside each pin
# In run closure-3 one net fed A_DIN[1] and A_DIN[33] of both BANK0 and BANK1, and a
# single buffer at the centre of the four pins, between the two SRAMs, left them at
# up to 1.004 ns against 0.595 ns. In the fourth-pass trial on closure-3, a buffer for
# each SRAM of a net, at the centre of A_DIN[16] and A_DIN[48] of BANK1, half the
# macro's width apart, still left both at 0.60 ns.
# The buffer is a sg13g2_buf_2: its net is the few microns to one SRAM pin, and its
# limit of 0.6 pF is far above that load. Run closure-5 put in 440 sg13g2_buf_4 here
# (6,387 um2), and its layout ended 118 um2 of cells above the utilization band.
set loaded 0
dict for {key pins} $sram_inputs {
  set sum_x 0
  set sum_y 0
  set objects {}
  dict for {pin_name iterm} $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend objects [pin_of $iterm]
  }
  set count [dict size $pins]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $objects -buffer_name eco_load -net_name eco_load_net \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  incr loaded
}
puts "drove slow SRAM inputs from $loaded buffers beside them, one for each pin"

# Drive the long nets found above, each from the cell chosen when it was found
set drive_cells [dict create]
set driven 0
dict for {name db_net} $long_nets {
  set driver [$db_net getFirstOutput]
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_of $iterm] }
  }
  if {[llength $loads] == 0} continue
  set box [$driver getBBox]
  set cell [dict get $long_cells $name]
  dict incr drive_cells $cell
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name eco_drive -net_name eco_drive_net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr driven
}
puts "drove $driven long routed nets from a buffer beside their driver: $drive_cells"

# Repair with a margin and without sg13g2_buf_1
# A net that the repair makes is estimated from its Steiner tree until the next pass
# extracts it. In the fourth-pass trial on run closure-3 the repair's own buffers were
# the last misses: sg13g2_buf_1 fanout buffers whose routed nets to BANK0 and BANK1 ran
# 750 um and more (fanout13414 at 0.44 pF against 0.30 pF, 2.8 ns of slew behind it).
#
# Nets over the fanout limit only with their antenna diodes are left out of it: sign-off
# counts fanout with antenna diodes aside, and the repair counts them. In run closure-5's
# fourth pass the repair took the eight SRAM-input buffers of each of two long-net
# drivers, which antenna diodes took over the limit, off their sg13g2_buf_8 behind a
# sg13g2_buf_2 next to it (fanout13601 and fanout13602), whose routed nets, 1.2 mm
# long, then read 0.76 and 0.73 pF against 0.60 pF, with 2.65 ns of slew
# at their loads. Such a net's slew and capacitance misses
# are taken by the long-net drivers above.
set diode_fanout {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  set real 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} { incr diodes } else { incr real }
  }
  if {$diodes && $real <= 8 && $real + $diodes > 8} {
    $net setDoNotTouch 1
    lappend diode_fanout $net
  }
}
puts "left [llength $diode_fanout] nets out of repair_design, over the fanout limit only with their antenna diodes"
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -verbose -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells sg13g2_buf_1]
foreach net $diode_fanout { $net setDoNotTouch 0 }
source flow/removal_repair.tcl
# Without buffer removal: its move merges two nets' global routes, and on a net that
# the ECO had just buffered or taken the wire off it stopped with GRT-0703 (no route
# segment at the removed buffer's pin; trial of the clock trim on run closure-2). It
# would also take out the drivers and delay cells placed above.
repair_timing -setup -hold -verbose -repair_tns 100 -skip_buffer_removal \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
# Legalize the new and resized cells around the others
# Left free, the placer moved thousands of cells to make room, and the incremental
# global route of their nets, trunk nets on the non-default rule among them, had not
# ended after 30 minutes (trial on run closure).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "legalized the ECO's cells around [llength $locked] held cells"
check_placement -verbose
report_slack ${pass}_repaired slow

# Route the touched nets again and leave the rest as they are
puts "rerouting [unwire_changed $block $before] touched nets"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
set route_args [list -output_drc $::env(ECO_OUTPUT)/${pass}_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets, up to five rounds
# A margin of 20% keeps a repaired net from failing again after the next route.
# The repair reroutes its nets globally and takes -allow_congestion as the global route
# above does: in run closure-5's second pass that route left one Metal3 gcell over, which
# the first detailed route took, and the repair's guides without the flag came out marked
# congested, so that the next detailed_route stopped with DRT-0352.
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -ratio_margin 20 -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}

# Route open clock nets again
# The router's repair moves the wires of nets that the ECO did not touch, and in run
# closure it left four clk_core trunk nets on their non-default rule open, with no
# marker. Their wires are taken away and routed again on their guides.
source flow/net_opens.tcl
for {set round 0} {1} {incr round} {
  set open [net_opens [clock_nets $block]]
  puts "open clock nets after route $round: [llength $open]"
  if {![llength $open] || $round == 3} break
  foreach item $open {
    lassign $item net line
    puts "  $line"
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route {*}$route_args
}
if {[llength $open]} {
  error "[llength $open] clock nets still open: [join [lmap item $open { lindex $item 1 }] {; }]"
}

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's minimum-area patches
write_db $::env(ECO_OUTPUT)/6_1_$pass.odb
write_sdc $::env(ECO_OUTPUT)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract ${pass}_after
report_slack ${pass}_after slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
