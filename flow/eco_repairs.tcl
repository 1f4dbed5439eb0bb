# Repair ECO on release 1.2's final database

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
puts "eco repairs: patching $::env(ECO_DB)"
read_db $::env(ECO_DB)
foreach sdc $::env(ECO_SDC) { read_sdc $sdc }
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/fastroute.tcl
source flow/route_layers.tcl
source flow/slack_report.tcl
source flow/rc_corners.tcl
source flow/net_opens.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set output $::env(ECO_OUTPUT)
set prefix $::env(ECO_PREFIX)

# Read the release's extracted wires; new nets are estimated from their placement
estimate_parasitics -placement
exec openroad -threads [thread_count] -no_init -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_corner_spef $output/$::env(ECO_PASS)_before.spef $corner $corner
}
report_slack repairs_before slow
report_checks -path_delay min -from [get_ports scan_in*] -corner slow -format end -group_path_count 15

# Note each net's pins, to reroute only the nets that the ECO touches
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [connections $net] }
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Free the fill sites and start the incremental route before any edit
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_corner_spef $output/$::env(ECO_PASS)_before.spef $corner $corner
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco repairs: cell $name not found" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco repairs: net $name not found" }
  return $net
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco repairs: pin [$inst getName]/$pin not found" }
  return $iterm
}

# Move REVISION's tie pins, as the metal-only revision does
# The patch was derived against a copy with these pins moved already.
set revision $::env(REVISION_VALUE)
set tie_prefix u_core.u_regs.u_revision
set moved 0
for {set bit 0} {$bit < 16} {incr bit} {
  set pin [find_iterm [find_inst eco_revision_mux_$bit] A1]
  set target [find_net $tie_prefix.[expr {($revision >> $bit) & 1 ? "high" : "low"}]_[expr {$bit % 2}]]
  if {[$pin getNet] eq $target} continue
  set old [$pin getNet]
  set flags [list [$old isDoNotTouch] [$target isDoNotTouch]]
  $old setDoNotTouch 0
  $target setDoNotTouch 0
  $pin disconnect
  $pin connect $target
  $old setDoNotTouch [lindex $flags 0]
  $target setDoNotTouch [lindex $flags 1]
  puts "eco repairs: eco_revision_mux_$bit/A1 moved from [$old getName] to [$target getName]"
  incr moved
}
puts [format "eco repairs: REVISION set to 0x%04X, %d tie pins moved" $revision $moved]

# Read the patch
set registers {}
set added {}
set removed {}
set reconnected 0
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register - cell {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco repairs: master $master_name not found" }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      if {$kind eq "register"} { lappend registers $inst }
    }
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} { error "eco repairs: net [lindex $fields 1] exists already" }
    }
    connect {
      lassign $fields kind name pin net_name
      [find_iterm [find_inst $name] $pin] connect [find_net $net_name]
    }
    reconnect {
      lassign $fields kind name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      $iterm disconnect
      $iterm connect [find_net $net_name]
      incr reconnected
    }
    remove {
      lappend removed [lindex $fields 1]
    }
    default {
      error "eco repairs: unread patch line: $line"
    }
  }
}
close $patch
puts "eco repairs: [llength $added] cells added, [llength $registers] of them registers, $reconnected inputs reconnected"

# Remove the old cones' gates that nothing reads now, and their nets
set emptied 0
foreach name $removed {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr emptied
    }
  }
}
puts "eco repairs: [llength $removed] cells removed, $emptied nets left empty and removed"

# Set each new cell at the centre of its placed neighbours, a few times over
proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { return {} }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
proc net_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend iterms $other }
    }
  }
  return $iterms
}
foreach round {1 2 3 4} {
  foreach inst $added {
    set place [centre [net_iterms $inst]]
    if {![llength $place]} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco repairs: no placed neighbour for [$inst getName]" }
}

# Stitch and clock each group of new registers beside a register of their own clock
# A group goes in front of the nearest register of its unit and clock whose scan input
# comes from another such register, so that each chain keeps one clock. Its leaf buffer
# is a copy of that register's leaf buffer on the same branch net, so its delay matches
# its neighbours' and no leaf goes over the fanout limit of 8.
set clock_buffers {}
set group_index 0
set clocks [open $::env(ECO_CLOCKS)]
while {[gets $clocks line] >= 0} {
  lassign [split $line \t] kind clock names candidates
  if {$kind ne "group"} { error "eco repairs: unread clock line: $line" }
  set candidates [split $candidates " "]
  set group [lmap name [split $names " "] { find_inst $name }]
  lassign [centre [lmap inst $group { $inst findITerm D }]] target_x target_y
  set anchor ""
  set anchor_distance inf
  foreach name $candidates {
    set inst [find_inst $name]
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set source [[$scan_in getNet] getFirstOutput]
    if {$source eq "NULL" || [lsearch -exact $candidates [[$source getInst] getName]] < 0} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $anchor_distance} {
      set anchor $inst
      set anchor_distance $distance
    }
  }
  if {$anchor eq ""} { error "eco repairs: no register on $clock with a scan source on the same clock" }
  set scan_net [[$anchor findITerm SCD] getNet]
  set scan_source [$scan_net getFirstOutput]
  puts "eco repairs: [llength $group] registers on $clock stitched between [[$scan_source getInst] getName] and [$anchor getName]"
  set scan_enable [[$anchor findITerm SCE] getNet]
  foreach inst $group {
    [find_iterm $inst SCD] connect $scan_net
    [find_iterm $inst SCE] connect $scan_enable
    set scan_net [[find_iterm $inst Q] getNet]
  }
  set anchor_scan [find_iterm $anchor SCD]
  $anchor_scan disconnect
  $anchor_scan connect $scan_net

  set leaf_net [[$anchor findITerm CLK] getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set branch_net ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} { set branch_net [$iterm getNet] }
  }
  if {$branch_net eq ""} { error "eco repairs: leaf buffer [$leaf_buffer getName] has no input" }
  set branch_loads 0
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal]} { incr branch_loads }
  }
  puts "eco repairs: leaf [$leaf_net getName] from [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName]) on branch [$branch_net getName] with $branch_loads loads"
  if {$branch_loads >= 8} { error "eco repairs: branch [$branch_net getName] has no room for another leaf" }
  set clock_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${prefix}_clock_$group_index]
  set clock_net [odb::dbNet_create $block ${prefix}_clock_net_$group_index]
  $clock_net setSigType CLOCK
  foreach iterm [$clock_buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $branch_net }
    if {[$iterm isOutputSignal]} { $iterm connect $clock_net }
  }
  foreach inst $group {
    [find_iterm $inst CLK] connect $clock_net
  }
  $clock_buffer setLocation {*}[centre [lmap inst $group { $inst findITerm CLK }]]
  $clock_buffer setPlacementStatus PLACED
  lappend added $clock_buffer
  lappend clock_buffers [$clock_buffer getName]
  incr group_index
}
close $clocks
puts "eco repairs: clock buffers [join $clock_buffers { }]"

# Connect the supplies of the new cells
global_connect

# Legalize the new cells around the locked others
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco repairs: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Estimate the new nets again and keep the extraction of the others
# The edits leave nets waiting for an estimate, and the repair then stops (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_corner_spef $output/$::env(ECO_PASS)_before.spef $corner $corner
}
report_slack repairs_placed slow

# Repair slew, capacitance, fanout, setup and hold on the touched nets and the scan inputs
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
# Every other net is held, so the repair does not take up the release's nets that are
# over the fanout limit only with their antenna diodes. The nets from the scan input
# pads to the chain heads, through any buffers, stay free, so that hold delay can go in
# front of the chain heads.
set scan_heads {}
foreach pad [$block getInsts] {
  if {![string match pad_scan_in_* [$pad getName]]} continue
  set nets [list [[find_iterm $pad p2c] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend scan_heads $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
      }
    }
  }
}
puts "eco repairs: [llength $scan_heads] scan input nets free for hold repair"
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $scan_heads $net] >= 0} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [connections $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco repairs: repair limited to [expr {[llength [$block getNets]] - [llength $held]}] nets, [llength $held] held"
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -verbose -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells sg13g2_buf_1]
# Pin swaps and gate clones would move pins of held nets (ODB-0372 in a trial).
repair_timing -setup -hold -verbose -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
foreach net $held { $net setDoNotTouch 0 }
set repaired {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend repaired $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "eco repairs: repair added [llength $repaired] cells and resized [llength $resized]: [join $resized { }]"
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
check_placement -verbose
report_slack repairs_repaired slow

# Route the touched nets and leave the rest as they are
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [connections $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "eco repairs: $rerouted routed nets unwired, $unrouted nets to route"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
set route_args [list -output_drc $output/repairs_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas, then route open clock nets again, until both hold
# The router's repair moves wires of nets that the ECO did not touch, and in release
# 1.0's repair passes it left clk_core trunk nets open without a marker. A clock net
# routed again can break an antenna rule in its turn, so the antenna rounds follow
# each such route. Each antenna round and each open-net round routes again.
for {set pass 0} {1} {incr pass} {
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    repair_antennas -ratio_margin 20 -allow_congestion
    detailed_route {*}$route_args
    incr rounds
  }
  for {set round 0} {1} {incr round} {
    set open [net_opens [clock_nets $block]]
    puts "open clock nets after route $pass.$round: [llength $open]"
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
  # No clock net was routed again in this pass, so the antenna rounds' check stands
  if {$round == 0} break
  if {$pass == 3} {
    puts "eco repairs: antenna rounds and open clock nets did not settle in four passes; sign-off's antenna check judges the result"
    break
  }
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $output/6_1_repairs.odb
write_sdc $output/6_1_fill.sdc

# Extract and report the slack after the reroute
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/repairs_after.spef
foreach corner {slow fast} {
  read_corner_spef $output/repairs_after.spef $corner $corner
}
report_slack repairs_after slow
report_checks -path_delay min -from [get_ports scan_in*] -corner slow -format end -group_path_count 15
report_check_types -max_slew -max_capacitance -max_fanout -violators
