# Open nets in the routed database
#
# net_opens returns, for each given net whose wires and pins do not form one connected
# piece, a line naming the net and a pin that the driver's piece does not reach. Wires
# join where their rectangles on one layer touch; a via joins its three layers; a pin is
# its bounding box on each layer of its shapes. The ECO runs it on the clock nets after
# its detailed route, which has left clk_core trunk nets open without a router marker.

proc net_opens_find {parent i} {
  upvar $parent p
  while {$p($i) != $i} {
    set p($i) $p($p($i))
    set i $p($i)
  }
  return $i
}

# One net: a list of open pins, empty when the net is connected
proc net_open_pins {net} {
  set rects {}
  set groups {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set pitr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape_of_path [odb::dbWirePathShape]
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
      while {[$pitr getNextShape $shape_of_path]} {
        set shape [$shape_of_path cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set group {}
          foreach box [[$shape getTechVia] getBoxes] {
            lappend group [llength $rects]
            lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
              [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] wire]
          }
          lappend groups $group
        } else {
          lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] wire]
        }
      }
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { set driver $name }
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
    }
    set group {}
    foreach layer [lsort -unique $layers] {
      lappend group [llength $rects]
      lappend rects [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
    lappend groups $group
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set group {}
      foreach box [$bpin getBoxes] {
        lappend group [llength $rects]
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [$bterm getName]]
      }
      lappend groups $group
    }
  }
  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  foreach group $groups {
    foreach i [lrange $group 1 end] {
      set parent([net_opens_find parent $i]) [net_opens_find parent [lindex $group 0]]
    }
  }
  # Touching rectangles on one layer, compared within each layer only
  set by_layer [dict create]
  for {set i 0} {$i < $count} {incr i} { dict lappend by_layer [lindex $rects $i 0] $i }
  dict for {layer members} $by_layer {
    set keyed {}
    foreach i $members { lappend keyed [list [lindex $rects $i 1] $i] }
    set members {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend members [lindex $pair 1] }
    set n [llength $members]
    for {set a 0} {$a < $n} {incr a} {
      set i [lindex $members $a]
      lassign [lindex $rects $i] - ix1 iy1 ix2 iy2
      for {set b [expr {$a + 1}]} {$b < $n} {incr b} {
        set j [lindex $members $b]
        lassign [lindex $rects $j] - jx1 jy1 jx2 jy2
        if {$jx1 > $ix2} break
        if {$jy1 <= $iy2 && $iy1 <= $jy2} {
          set parent([net_opens_find parent $i]) [net_opens_find parent $j]
        }
      }
    }
  }
  # Every pin joins the driver's piece
  set pins [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set owner [lindex $rects $i 5]
    if {$owner ne "wire"} { dict set pins $owner [net_opens_find parent $i] }
  }
  if {[dict size $pins] < 2} { return {} }
  if {$driver eq "" || ![dict exists $pins $driver]} { set driver [lindex [dict keys $pins] 0] }
  set root [dict get $pins $driver]
  set open {}
  dict for {pin piece} $pins {
    if {$piece != $root} { lappend open "$pin does not reach $driver" }
  }
  return $open
}

# The given nets: a pair of the net and a line for each open net
proc net_opens {nets} {
  set items {}
  foreach net $nets {
    set open [net_open_pins $net]
    if {[llength $open]} {
      lappend items [list $net "[$net getName]: [llength $open] pins apart, [lindex $open 0]"]
    }
  }
  return $items
}

# The routed signal nets of the block
proc routed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
  }
  return $nets
}

# The clock nets of the block
proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  return $nets
}
