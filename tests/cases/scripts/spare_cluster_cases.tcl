# Spare clusters and revision ties

# Copy release 1.1's final database with three spare clusters and the REVISION patch, then
# write one copy for each fault that check-spares or check-revision must catch.
read_db $::env(SPARE_CASES_SOURCE)
set case_folder $::env(SPARE_CASES_OUTPUT)
file mkdir $case_folder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision 0x0102

set cluster_cells {
  flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buffer sg13g2_buf_16
  diode0 sg13g2_antennanp diode1 sg13g2_antennanp
  low0 sg13g2_tielo low1 sg13g2_tielo low2 sg13g2_tielo low3 sg13g2_tielo high sg13g2_tiehi
}

proc new_inst {master_name name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

# Place cells in the free row space nearest to a point
# Fillers count as free and are removed under the placed cells. The cells stay within
# half_size of the point, or the proc returns 0 and leaves them where they were.
proc place_near {insts x y half_size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($half_size * $dbu)}]
  set left [expr {$x - $half}]
  set right [expr {$x + $half}]
  set bottom [expr {$y - $half}]
  set top [expr {$y + $half}]

  # Collect the rows in the window
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  if {[llength $rows] == 0} { return 0 }
  set rows [lsort -integer -index 0 $rows]

  # Mark the cells that occupy them
  set busy {}
  set fillers {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
    if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
      lappend fillers $inst
      continue
    }
    if {$inst in $insts} continue
    lappend busy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Fit the widest cells first
  set order {}
  foreach inst $insts { lappend order [list [[$inst getMaster] getWidth] $inst] }
  set placed {}
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign $entry width inst
    set done 0
    foreach row_entry $rows {
      set row [lindex $row_entry 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {max([$box xMin], $left)}]
      set start [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
      set stop [expr {min([$box xMax], $right)}]
      set blocks {}
      foreach b $busy {
        if {[lindex $b 3] <= [$box yMin] || [lindex $b 1] >= [$box yMax]} continue
        lappend blocks $b
      }
      set candidate $start
      while {$candidate + $width <= $stop} {
        set clash ""
        foreach b $blocks {
          if {[lindex $b 0] < $candidate + $width && [lindex $b 2] > $candidate} {
            set clash $b
            break
          }
        }
        if {$clash eq ""} break
        set next [lindex $clash 2]
        set candidate [expr {[$box xMin] + (($next - [$box xMin] + $site - 1) / $site) * $site}]
      }
      if {$candidate + $width > $stop} continue
      lappend placed [list $inst $candidate [$box yMin] [$row getOrient]]
      lappend busy [list $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]
      set done 1
      break
    }
    if {!$done} { return 0 }
  }

  # Move the cells and remove the fillers under them
  foreach entry $placed {
    lassign $entry inst px py orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $px $py
  }
  foreach filler $fillers {
    set f [$filler getBBox]
    foreach entry $placed {
      set box [[lindex $entry 0] getBBox]
      if {[$f xMax] > [$box xMin] && [$f xMin] < [$box xMax] && [$f yMax] > [$box yMin] && [$f yMin] < [$box yMax]} {
        odb::dbInst_destroy $filler
        break
      }
    }
  }
  return 1
}

# Trace the core clock tree to its branch nets with room
set pad [$block findInst pad_clk_core]
set root [[$pad findITerm p2c] getNet]
set visited [dict create [$root getName] 1]
set queue [list $root]
set branch_points {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads 0
  set buffers 0
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} { incr buffers }
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master_name]} {
      set output GCLK
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
      set output [expr {[string match sg13g2_buf_* $master_name] ? "X" : "Y"}]
    } else {
      continue
    }
    set next [[$inst findITerm $output] getNet]
    if {$next eq "NULL" || [dict exists $visited [$next getName]]} continue
    dict set visited [$next getName] 1
    lappend queue $next
  }
  if {$buffers > 0 && $loads < 8} { lappend branch_points {*}$points }
}
puts "spare cases: [expr {[llength $branch_points] / 2}] pins on clock branch nets with room"

proc branch_distance {x y} {
  global branch_points
  set best 1e18
  foreach {px py} $branch_points {
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Build one cluster
# Dense rows seldom have an 18.24 um gap for a flip-flop, so the branch pins are tried in
# order of distance from the unit's centre until a window takes the whole cluster.
proc make_cluster {unit number cx cy} {
  global cluster_cells branch_points
  set block [ord::get_db_block]
  set prefix spare_${unit}_$number
  set insts {}
  foreach {cell master_name} $cluster_cells {
    lappend insts [new_inst $master_name ${prefix}_$cell]
  }

  # Tie every input, at most eight on each tie
  # The ties go on before dont_touch, which makes the database refuse new connections.
  foreach tie {low0 low1 low2 low3 high} {
    set net [new_net ${prefix}_$tie]
    [[$block findInst ${prefix}_$tie] getFirstOutput] connect $net
  }
  set low_inputs 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        set tie high
      } else {
        set tie low[expr {$low_inputs / 8}]
        incr low_inputs
      }
      $iterm connect [$block findNet ${prefix}_$tie]
    }
  }

  # Try the branch pins nearest the unit
  set candidates {}
  foreach {px py} $branch_points {
    lappend candidates [list [expr {abs($px - $cx) + abs($py - $cy)}] $px $py]
  }
  set placed 0
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 39] {
    lassign $candidate d x y
    if {[place_near $insts $x $y 24.0]} {
      set placed 1
      break
    }
  }
  if {!$placed} { error "no room for $prefix near its unit" }
  foreach inst $insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  puts [format "spare cases: %s placed near (%.1f %.1f)" $prefix [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Place each cluster by its unit's cells
foreach {unit number scope} {regs 1 u_core.u_regs. combiner 1 u_core.u_combiner. capture 1 u_core.u_capture.} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $scope* [$inst getName]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  make_cluster $unit $number [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Add the revision ties
set scope u_core.u_regs.u_revision
set tie_insts {}
foreach {cell master_name pin} {tie_high_0 sg13g2_tiehi L_HI tie_high_1 sg13g2_tiehi L_HI tie_low_0 sg13g2_tielo L_LO tie_low_1 sg13g2_tielo L_LO} {
  set inst [new_inst $master_name $scope.$cell]
  [$inst findITerm $pin] connect [new_net $scope.$cell]
  lappend tie_insts $inst
}

# Put a mux in front of each read-data bit
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_regs\.read_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} { dict set registers $bit $inst }
}
set select [[[dict get $registers 16] findITerm D] getNet]
set originals {}
set muxes {}
for {set bit 0} {$bit < 16} {incr bit} {
  set d [[dict get $registers $bit] findITerm D]
  set original [$d getNet]
  dict set originals $bit $original
  set level [expr {($revision >> $bit) & 1 ? "high" : "low"}]
  set mux [new_inst sg13g2_mux2_1 $scope.select_$bit]
  set read [new_net $scope.read_$bit]
  $d disconnect
  $d connect $read
  [$mux findITerm X] connect $read
  [$mux findITerm A0] connect $original
  [$mux findITerm A1] connect [$block findNet $scope.tie_${level}_[expr {$bit % 2}]]
  [$mux findITerm S] connect $select
  lappend muxes $mux
}
set box [[dict get $registers 0] getBBox]
if {![place_near [concat $tie_insts $muxes] [$box xMin] [$box yMin] 40.0]} { error "no room for the revision patch" }
puts [format "spare cases: REVISION 0x%04X wired through %d muxes" $revision [llength $muxes]]

write_db $case_folder/good.odb
puts "spare cases: wrote $case_folder/good.odb"

# Leave one spare input open
set nand [$block findInst spare_regs_1_nand0]
set iterm [$nand findITerm A]
set net [$iterm getNet]
$nand setDoNotTouch 0
$iterm disconnect
$nand setDoNotTouch 1
write_db $case_folder/untied.odb
puts "spare cases: wrote $case_folder/untied.odb, spare_regs_1_nand0/A open"
$nand setDoNotTouch 0
$iterm connect $net
$nand setDoNotTouch 1

# Tie a flip-flop's data input high
set flop [$block findInst spare_regs_1_flop0]
set iterm [$flop findITerm D]
set net [$iterm getNet]
$flop setDoNotTouch 0
$iterm disconnect
$iterm connect [$block findNet spare_regs_1_high]
$flop setDoNotTouch 1
write_db $case_folder/flop_level.odb
puts "spare cases: wrote $case_folder/flop_level.odb, spare_regs_1_flop0/D tied high"
$flop setDoNotTouch 0
$iterm disconnect
$iterm connect $net
$flop setDoNotTouch 1

# Load one spare output
set nor [$block findInst spare_combiner_1_nor0]
set net [new_net probe_net]
$nor setDoNotTouch 0
[$nor findITerm Y] connect $net
$nor setDoNotTouch 1
set probe [new_inst sg13g2_inv_1 probe_load]
[$probe findITerm A] connect $net
$probe setLocation [[$nor getBBox] xMin] [[$nor getBBox] yMin]
$probe setPlacementStatus PLACED
write_db $case_folder/loaded.odb
puts "spare cases: wrote $case_folder/loaded.odb, spare_combiner_1_nor0/Y drives probe_load"
odb::dbInst_destroy $probe
$nor setDoNotTouch 0
[$nor findITerm Y] disconnect
$nor setDoNotTouch 1
odb::dbNet_destroy $net

# Release one cell's placement
set xor [$block findInst spare_capture_1_xor]
$xor setPlacementStatus PLACED
write_db $case_folder/loose.odb
puts "spare cases: wrote $case_folder/loose.odb, spare_capture_1_xor PLACED"
$xor setPlacementStatus FIRM

# Move one cell away from its cluster
set inv [$block findInst spare_combiner_1_inv1]
set x [[$inv getBBox] xMin]
set y [[$inv getBBox] yMin]
$inv setPlacementStatus PLACED
$inv setLocation [expr {$x + 80 * $dbu}] $y
$inv setPlacementStatus FIRM
write_db $case_folder/spread.odb
puts "spare cases: wrote $case_folder/spread.odb, spare_combiner_1_inv1 moved 80 um"
$inv setPlacementStatus PLACED
$inv setLocation $x $y
$inv setPlacementStatus FIRM

# Wire bit 2 of REVISION to a tie-high
set iterm [[$block findInst $scope.select_2] findITerm A1]
set net [$iterm getNet]
$iterm disconnect
$iterm connect [$block findNet $scope.tie_high_0]
write_db $case_folder/revision_value.odb
puts "spare cases: wrote $case_folder/revision_value.odb, REVISION bit 2 on tie_high_0"
$iterm disconnect
$iterm connect $net

# Bypass the mux of bit 5
set d [[dict get $registers 5] findITerm D]
set net [$d getNet]
$d disconnect
$d connect [dict get $originals 5]
write_db $case_folder/revision_folded.odb
puts "spare cases: wrote $case_folder/revision_folded.odb, REVISION bit 5 read from the old cone"
$d disconnect
$d connect $net

# Load tie_low_0 with more than 8 inputs: six more read-data bits join it through their muxes
set moved_a1 {}
foreach bit {3 5 7 9 11 13} {
  set iterm [[$block findInst $scope.select_$bit] findITerm A1]
  lappend moved_a1 [list $iterm [$iterm getNet]]
  $iterm disconnect
  $iterm connect [$block findNet $scope.tie_low_0]
}
write_db $case_folder/revision_fanout.odb
puts "spare cases: wrote $case_folder/revision_fanout.odb, tie_low_0 on 6 more mux inputs"
foreach pair $moved_a1 {
  lassign $pair iterm net
  $iterm disconnect
  $iterm connect $net
}

# Put one gate in front of a REVISION mux's A1 input, write a case, then take the gate out
# inputs pairs each gate input pin with a net name, or with "old" for the net that A1 had.
proc gate_case {bit master output inputs case note} {
  global block scope case_folder
  set mux [$block findInst $scope.select_$bit]
  set iterm [$mux findITerm A1]
  set net [$iterm getNet]
  set gate [new_inst $master case_$case]
  set gate_net [new_net case_${case}_net]
  foreach {pin input} $inputs {
    [$gate findITerm $pin] connect [expr {$input eq "old" ? $net : [$block findNet $input]}]
  }
  [$gate findITerm $output] connect $gate_net
  $iterm disconnect
  $iterm connect $gate_net
  set box [$mux getBBox]
  if {![place_near [list $gate] [$box xMin] [$box yMin] 40.0]} { error "no room for the $master of case $case" }
  write_db $case_folder/$case.odb
  puts "spare cases: wrote $case_folder/$case.odb, $note"
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gate_net
}

# Let bit 4 reach two revision ties: an and2 of tie_low_0 and tie_high_1 in front of its mux
gate_case 4 sg13g2_and2_1 X [list A $scope.tie_low_0 B $scope.tie_high_1] revision_two_ties \
  "bit 4 through an and2 of tie_low_0 and tie_high_1"

# Read bit 1 through an inverter on its tie-high: the register then reads 0, not 1
gate_case 1 sg13g2_inv_1 Y {A old} revision_inverted "bit 1 read through an inverter on its tie-high"

# Move a whole cluster far from every branch net with room
# This is the last case, because the move is not undone.
set core [$block getCoreArea]
set spots {}
for {set x [expr {[$core xMin] + 100 * $dbu}]} {$x < [$core xMax] - 100 * $dbu} {incr x [expr {50 * $dbu}]} {
  for {set y [expr {[$core yMin] + 100 * $dbu}]} {$y < [$core yMax] - 100 * $dbu} {incr y [expr {50 * $dbu}]} {
    set d [branch_distance $x $y]
    if {$d > 160 * $dbu} { lappend spots [list $d $x $y] }
  }
}
set insts {}
foreach inst [$block getInsts] {
  if {[string match spare_capture_1_* [$inst getName]]} { lappend insts $inst }
}
set moved 0
foreach spot [lsort -integer -decreasing -index 0 $spots] {
  lassign $spot d x y
  if {[place_near $insts $x $y 24.0]} {
    set moved 1
    break
  }
}
if {!$moved} { error "no free spot far from the clock branches" }
foreach inst $insts { $inst setPlacementStatus FIRM }
write_db $case_folder/far.odb
puts [format "spare cases: wrote %s/far.odb, spare_capture_1 at (%.1f %.1f), %.1f um from a branch pin" $case_folder \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$d / double($dbu)}]]
