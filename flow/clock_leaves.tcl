# Clock gate drivers and leaf clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc load_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "clock load $name not found" }
  return $pin
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# Move the clk_core pad's first buffer to the core edge beside the pad
# The long-wire repair put it 840 um into the core, and the pad cell took 0.54 ns of slew
# driving that wire.
set pad [$block findInst pad_clk_core]
set pad_net [[$pad findITerm p2c] getNet]
set pad_loads [net_loads $pad_net]
if {[llength $pad_loads] == 1} {
  set first [[lindex $pad_loads 0 0] getInst]
  if {[regexp {^sg13g2_buf} [[$first getMaster] getName]]} {
    set core [$block getCoreArea]
    set pad_box [$pad getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set edge_x [expr {min(max($pad_x, [$core xMin] + 10 * $dbu), [$core xMax] - 20 * $dbu)}]
    set edge_y [expr {min(max($pad_y, [$core yMin] + 10 * $dbu), [$core yMax] - 20 * $dbu)}]
    $first setLocation $edge_x $edge_y
    puts "moved [$first getName] to the core edge at [expr {$edge_x / double($dbu)}] [expr {$edge_y / double($dbu)}] um"
  }
}

# Split clock nets that drive more than eight pins, the kit's fanout limit
# With buffers 600 um apart, the tree builder gives the root of each small tree up to 32
# loads (bist_clk, spi_sclk and each output register clock in run closure). Each group
# of loads after the first, taken in order of x, gets a sg13g2_buf_16 at its centre, fed
# like the driver.
set fanout_split 0
set fanout_fed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set loads [lsort -integer -index 1 [net_loads $net]]
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap load $group { load_pin [lindex $load 0] }]
    set center_x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_split -net_name clock_split_net \
      -location [list [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
    incr fanout_split

    # Feed the new buffer from the driver's own input, so that it adds no level
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
    set parent_net [[[$driver getInst] findITerm A] getNet]
    if {$parent_net eq "NULL" || [llength [$parent_net getITerms]] >= 9} continue
    set input [get_pins "[[[[[lindex $group 0 0] getNet] getFirstOutput] getInst] getName]/A"]
    disconnect_pin [$net getName] $input
    connect_pin [$parent_net getName] $input
    incr fanout_fed
  }
}
puts "split clock nets over the fanout limit with $fanout_split buffers, $fanout_fed of them beside the driver"

# Feed far clock gates from a strong buffer beside them
# The trunk's long branches reached some gates with 0.2 to 0.3 ns of slew at the typical
# corner. The gates of one trunk net within a 100 um cell share a sg13g2_buf_16.
estimate_parasitics -placement
set gate_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [get_pins "[$inst getName]/CLK"]
  if {[get_property $pin slew_max] < 0.2} continue
  lassign [$inst getLocation] x y
  set key "[[[$inst findITerm CLK] getNet] getName] [expr {$x / (100 * $dbu)}] [expr {$y / (100 * $dbu)}]"
  dict lappend gate_groups $key [list $pin $x $y]
}
dict for {key group} $gate_groups {
  set center_x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group { lindex $load 0 }] \
    -buffer_name clock_gate_feed -net_name clock_gate_feed_net \
    -location [list [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
}
puts "fed [dict size $gate_groups] groups of far clock gates from a buffer beside them"
estimate_parasitics -placement

# Drive slow clock gate outputs with a strong buffer beside the gate
# sg13g2_slgcp_1 is the only gate with a test enable; into the long net to the root buffer
# of a spread tree it took 0.7 ns, with 0.5 ns of slew.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[get_property [get_pins "[$inst getName]/GCLK"] slew_max] < 0.3} continue
  lassign [$inst getLocation] gate_x gate_y
  set pins {}
  foreach load [net_loads [[$inst findITerm GCLK] getNet]] { lappend pins [load_pin [lindex $load 0]] }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_gate_drive -net_name clock_gate_drive_net \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
  incr gate_buffers
}
puts "buffered $gate_buffers clock gate outputs"
estimate_parasitics -placement

# Find the cell that roots a clock net's branch: the first driver above it that is not a buffer
proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] ne "BLOCK" && ![regexp {^sg13g2_(buf|inv|slgcp|dly)} [$master getName]]}]
}

# Collect the leaf nets of every branch: nets driven by a buffer that clock registers
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register $iterm]} { incr registers }
  }
  if {$registers == 0} continue
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves [branch_root $net] [list $net $x $y]
}

# Move far registers with slow edges to the nearest leaf of their own branch
# The tree builder hung some registers on a leaf up to 640 um away (534 ps of slew at
# the typical corner, and 0.6 ns later than their branch). A register more than 60 um
# from its driver with over 0.18 ns of slew at the slow corner (about 0.13 ns at the
# typical one), or more than 400 um from it, moves to a leaf of the same branch that
# stands at least 100 um nearer, within 100 um of it, and has room under the kit's
# fanout limit of 8.
# Otherwise the far registers of each 80 um cell get a buffer of their own, fed from the
# net above the nearest leaf buffer of the branch.
set cell_size [expr {80 * $dbu}]
set moved 0
set split 0
set fed 0
dict for {root nets} $leaves {
  foreach entry $nets {
    lassign $entry net driver_x driver_y
    set groups [dict create]
    foreach load [net_loads $net] {
      lassign $load iterm x y
      if {![is_register $iterm]} continue
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= 60 * $dbu} continue
      if {$distance <= 400 * $dbu && [get_property [load_pin $iterm] slew_max] < 0.18} continue
      set nearest ""
      foreach other $nets {
        lassign $other other_net other_x other_y
        if {$other_net eq $net || [llength [$other_net getITerms]] >= 9} continue
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $distance - 100 * $dbu} {
          set nearest $other_net
          set distance $other_distance
        }
      }
      if {$nearest ne "" && $distance <= 100 * $dbu} {
        set pin [load_pin $iterm]
        disconnect_pin [$net getName] $pin
        connect_pin [$nearest getName] $pin
        incr moved
        continue
      }
      dict lappend groups "[expr {$x / $cell_size}],[expr {$y / $cell_size}]" $load
    }
    dict for {key group} $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [load_pin $iterm]
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      set center_x [expr {$sum_x / $count}]
      set center_y [expr {$sum_y / $count}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_leaf -net_name clock_leaf_net \
        -location [list [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
      incr split

      # Feed the new buffer beside the nearest leaf buffer of the branch, where there is room
      set distance [expr {abs($center_x - $driver_x) + abs($center_y - $driver_y)}]
      set sibling ""
      foreach other $nets {
        lassign $other other_net other_x other_y
        if {$other_net eq $net} continue
        set other_distance [expr {abs($center_x - $other_x) + abs($center_y - $other_y)}]
        if {$other_distance >= $distance - 100 * $dbu} continue
        set parent_net [[[[$other_net getFirstOutput] getInst] findITerm A] getNet]
        if {$parent_net eq "NULL" || [llength [$parent_net getITerms]] >= 9} continue
        set sibling $parent_net
        set distance $other_distance
      }
      if {$sibling eq ""} continue
      set input [get_pins "[[[[[lindex $group 0 0] getNet] getFirstOutput] getInst] getName]/A"]
      disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
      connect_pin [$sibling getName] $input
      incr fed
    }
  }
}
puts "moved $moved registers to nearer leaves of their branch, added $split leaf buffers, $fed of them beside a nearer leaf"

