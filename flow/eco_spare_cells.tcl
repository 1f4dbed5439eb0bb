# Spare cell ECO on release 1.1's final database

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
puts "eco spare: patching $::env(ECO_DB)"
read_db $::env(ECO_DB)
read_sdc constraints/acq_chip_flow.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/fastroute.tcl
source flow/route_layers.tcl
source flow/slack_report.tcl
source flow/rc_corners.tcl
source flow/net_opens.tcl
source flow/spare_place.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set output $::env(ECO_OUTPUT)

# Read the release's extracted wires
estimate_parasitics -placement
exec openroad -threads [thread_count] -no_init -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_corner_spef $output/$::env(ECO_PASS)_before.spef $corner $corner
}
report_slack spare_before slow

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
set unloaded_before {}
proc unloaded {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
    }
    if {$outputs && !$loaded} { lappend names [$inst getName] }
  }
  return $names
}
set unloaded_before [unloaded $block]

# Free the fill sites and start the incremental route before any edit
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_corner_spef $output/$::env(ECO_PASS)_before.spef $corner $corner
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco spare: cell $name not found" }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco spare: pin [$inst getName]/$pin not found" }
  return $iterm
}
proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco spare: master $master_name not found" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "eco spare: cell $name not created" }
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco spare: net $name not created" }
  return $net
}

# Find the read-data registers and the REVISION decode's inputs
set revision $::env(REVISION_VALUE)
set read_data {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend read_data [find_inst "u_core.u_regs.read_data\\\[$bit\\\]\$_DFFE_PN0P_"]
}
set read_valid [[find_iterm [find_inst {u_core.u_regs.read_valid$_DFF_PN0_}] Q] getNet]
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend address [[find_iterm [find_inst "u_core.u_regs.read_address_core\\\[$bit\\\]\$_DFFE_PN0P_"] Q] getNet]
}

# Add the revision ties of the register file's wrapper
# Even bits take the ties of index 0 and odd bits those of index 1, as in the RTL.
set revision_cells {}
set ties [dict create]
foreach {level master pin} {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
  foreach index {0 1} {
    set inst [new_inst $master u_core.u_regs.u_revision.tie_${level}_$index]
    set net [new_net u_core.u_regs.u_revision.${level}_$index]
    [find_iterm $inst $pin] connect $net
    dict set ties $level$index $net
    lappend revision_cells $inst
  }
}

# Decode a read of REVISION (address 0x0D) with a valid read
proc gate {master name inputs output} {
  set inst [new_inst $master $name]
  foreach {pin net} $inputs { [find_iterm $inst $pin] connect $net }
  [find_iterm $inst [lindex $output 0]] connect [lindex $output 1]
  lappend ::revision_cells $inst
  return $inst
}
set address_high [new_net eco_revision_address_high]
set address_low [new_net eco_revision_address_low]
gate sg13g2_and4_1 eco_revision_decode_high [list A $read_valid B [lindex $address 0] C [lindex $address 2] D [lindex $address 3]] \
  [list X $address_high]
gate sg13g2_nor4_1 eco_revision_decode_low [list A [lindex $address 1] B [lindex $address 4] C [lindex $address 5] D [lindex $address 6]] \
  [list Y $address_low]
set select {}
foreach index {0 1} {
  set net [new_net eco_revision_select_net_$index]
  gate sg13g2_and2_1 eco_revision_select_$index [list A $address_high B $address_low] [list X $net]
  lappend select $net
}

# Put a multiplexer in front of each read-data register's D input
# It passes the tie's level on a REVISION read and the old read data otherwise.
for {set bit 0} {$bit < 16} {incr bit} {
  set register [lindex $read_data $bit]
  set data_in [find_iterm $register D]
  set old [$data_in getNet]
  set new [new_net eco_revision_data_$bit]
  set level [expr {($revision >> $bit) & 1 ? "high" : "low"}]
  gate sg13g2_mux2_1 eco_revision_mux_$bit \
    [list A0 $old A1 [dict get $ties $level[expr {$bit % 2}]] S [lindex $select [expr {$bit / 8}]]] [list X $new]
  $data_in disconnect
  $data_in connect $new
}
puts [format "eco spare: REVISION 0x%04X from %d cells" $revision [llength $revision_cells]]

# Remove gates that the patch left without a load
set dead {}
foreach name [unloaded $block] {
  if {[lsearch -exact $unloaded_before $name] < 0} { lappend dead $name }
}
foreach name $dead { odb::dbInst_destroy [find_inst $name] }
puts "eco spare: [llength $dead] gates left without a load and removed: [join $dead { }]"

# Set each revision cell at the centre of its placed neighbours, a few times over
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
  foreach inst $revision_cells {
    set place [centre [net_iterms $inst]]
    if {![llength $place]} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
foreach inst $revision_cells {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco spare: no placed neighbour for [$inst getName]" }
}

# Find each unit's region and split it into one tile per cluster
# The control units get four clusters, the FFT and correlator three, the combiner three,
# capture and BIST one each.
set units {
  regs       2 {u_core.u_regs.*} {}
  sequencer  1 {u_core.u_sequencer.*} {}
  spi        1 {u_core.u_spi.*} {}
  fft        2 {u_core.u_correlator.u_fft.*} {}
  correlator 1 {u_core.u_correlator.*} {u_core.u_correlator.u_fft.*}
  combiner   3 {u_core.u_combiner.*} {}
  capture    1 {u_core.u_capture.*} {}
  bist       1 {u_core.u_mbist.*} {}
}
# Leave the revision cells out of the free sites: they are legalized later, near their
# registers, and only take sites that no cluster uses.
foreach inst $revision_cells { $inst setPlacementStatus NONE }
spare_rows $block
foreach inst $revision_cells { $inst setPlacementStatus PLACED }
set branches [spare_branches $block]
puts "eco spare: [llength $branches] pins of clock branch nets with room for a leaf"

set widths [dict create]
foreach {name master_name} $::spare_mix {
  set master [$db findMaster $master_name]
  dict set widths $name [expr {[$master getWidth] / [lindex $::spare_rows 0 2]}]
}
set spares {}
set clusters {}
foreach {unit count patterns exclude} $units {
  lassign [spare_region $block $patterns $exclude] x0 y0 x1 y1 cells
  puts [format "eco spare: %s region %.1f %.1f to %.1f %.1f from %d cells" $unit \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $cells]
  for {set number 1} {$number <= $count} {incr number} {
    if {$x1 - $x0 >= $y1 - $y0} {
      set step [expr {($x1 - $x0) / $count}]
      set tile [list [expr {$x0 + ($number - 1) * $step}] $y0 [expr {$x0 + $number * $step}] $y1]
    } else {
      set step [expr {($y1 - $y0) / $count}]
      set tile [list $x0 [expr {$y0 + ($number - 1) * $step}] $x1 [expr {$y0 + $number * $step}]]
    }
    set found [spare_window $tile $widths $branches [expr {90 * $dbu}]]
    if {![llength $found]} { error "eco spare: no window of the $unit tile $number holds a cluster" }
    lassign $found free placed
    spare_take $placed $widths

    # Create the cluster's cells on the sites found
    set prefix spare_${unit}_$number
    set cluster {}
    foreach entry $placed {
      lassign $entry name index site
      lassign [lindex $::spare_rows $index] y x site_width site_count row_height orient
      set inst [new_inst [dict get $::spare_mix $name] ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $site * $site_width}] $y
      $inst setPlacementStatus FIRM
      lappend cluster $inst
    }
    lappend spares {*}$cluster
    lappend clusters $prefix $cluster
    set box [[lindex $cluster 0] getBBox]
    set xs {}
    set ys {}
    foreach inst $cluster {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts [format "eco spare: %s at %.1f %.1f, %d cells over %.1f x %.1f um, window %.0f um2 free" $prefix \
      [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}] [llength $cluster] \
      [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}] [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}] \
      [expr {$free * [lindex $::spare_rows 0 2] * [lindex $::spare_rows 0 4] / double($dbu * $dbu)}]]

    # Tie every input: flip-flop resets high, all else low, at most eight inputs a tie
    set lows {}
    foreach index {0 1 2 3} {
      set net [new_net ${prefix}_low${index}_net]
      [find_iterm [find_inst ${prefix}_low$index] L_LO] connect $net
      lappend lows $net
    }
    set high [new_net ${prefix}_high_net]
    [find_iterm [find_inst ${prefix}_high] L_HI] connect $high
    set tied 0
    foreach inst $cluster {
      if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect [lindex $lows [expr {$tied / 8}]]
          incr tied
        }
      }
    }
    if {$tied > 32} { error "eco spare: $prefix has $tied inputs to tie low" }
  }
}
puts "eco spare: [llength $spares] spare cells in [expr {[llength $clusters] / 2}] clusters"

# Connect the supplies of the new cells, then hold the spares
# global_connect skips a do-not-touch cell, so the spares are marked after it.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { error "eco spare: [$inst getName] has a supply pin on no net" }
      continue
    }
    if {![$net isSpecial]} { $net setDoNotTouch 1 }
  }
}

# Legalize the revision cells around the locked others
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $revision_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $revision_cells {
  lassign [$inst getLocation] x y
  puts [format "eco spare: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Estimate the new nets again and keep the extraction of the others
estimate_parasitics -placement
foreach corner {slow fast} {
  read_corner_spef $output/$::env(ECO_PASS)_before.spef $corner $corner
}
report_slack spare_placed slow

# Repair slew, capacitance, fanout, setup and hold on the touched nets
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
# Every other net is held, so the repair does not take up the release's nets that are
# over the fanout limit only with their antenna diodes.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [connections $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco spare: repair limited to [expr {[llength [$block getNets]] - [llength $held]}] nets, [llength $held] held"
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -verbose -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells sg13g2_buf_1]
repair_timing -setup -hold -verbose -skip_buffer_removal \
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
puts "eco spare: repair added [llength $repaired] cells and resized [llength $resized]: [join $resized { }]"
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
report_slack spare_repaired slow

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
puts "eco spare: $rerouted routed nets unwired, $unrouted nets to route"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
set route_args [list -output_drc $output/spare_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets, up to five rounds
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -ratio_margin 20 -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}

# Route open clock nets again
# The router's repair moves wires of nets that the ECO did not touch, and in release
# 1.0's repair passes it left clk_core trunk nets open without a marker.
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

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $output/6_1_spare.odb
write_sdc $output/6_1_fill.sdc

# Extract and report the slack after the reroute
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/spare_after.spef
foreach corner {slow fast} {
  read_corner_spef $output/spare_after.spef $corner $corner
}
report_slack spare_after slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
