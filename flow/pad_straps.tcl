# North and south supply pad straps

# The mesh's TopMetal2 straps reach the pad ring on the east and west sides only. Each
# core supply pad on the north and south sides gets its own strap into the core ring:
# VDD, the outer ring, on TopMetal2 to the pad's TopMetal2 pin, and VSS, the inner
# ring, on TopMetal1 under the VDD ring to the pad's TopMetal1 rail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {round(3.0 * $dbu)}]
set inset [expr {round(10.0 * $dbu)}]

proc layer_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A net's TopVia2 arrays, between TopMetal1 and TopMetal2
proc topvia2_arrays {net_name} {
  set arrays {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend arrays $box
      }
    }
  }
  return $arrays
}

# Find a net's ring side above or below the core
proc ring_side {net_name side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach box [layer_boxes $net_name TopMetal2] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < ([$core xMax] - [$core xMin])} continue
    if {$side eq "north" && $y0 > [$core yMax]} { return $box }
    if {$side eq "south" && $y1 < [$core yMin]} { return $box }
  }
  error "no $net_name ring on the $side side"
}

# Cut an x range around the other net's shapes that cross a y range
proc free_ranges {x0 x1 y0 y1 blockages clearance} {
  set ranges [list [list $x0 $x1]]
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} continue
    set cut_low [expr {$bx0 - $clearance}]
    set cut_high [expr {$bx1 + $clearance}]
    set next {}
    foreach range $ranges {
      lassign $range low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend next $range
        continue
      }
      if {$cut_low > $low} { lappend next [list $low $cut_low] }
      if {$cut_high < $high} { lappend next [list $cut_high $high] }
    }
    set ranges $next
  }
  return $ranges
}

# Split an x range into equal straps with a gap between them
proc split_range {low high widest gap grid} {
  set count [expr {int(ceil(double($high - $low + $gap) / ($widest + $gap)))}]
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    set start [expr {$low + $grid * round(double($i) * ($high - $low + $gap) / $count / $grid)}]
    set end [expr {$low + $grid * round(double($i + 1) * ($high - $low + $gap) / $count / $grid) - $gap}]
    lappend pieces [list $start $end]
  }
  return $pieces
}

# Keep each strap under the kit's 30 um limit for metal without slits
# The straps stop at 28 um, so that a 3 um mesh strap that merges with one where it
# crosses the ring keeps the merged shape near the limit for no more than the ring's
# width. The 5 um gap is the TopMetal2 spacing for wide metal.
set widest [expr {round(28.0 * $dbu)}]
set gap [expr {round(5.0 * $dbu)}]
set grid [expr {round(0.005 * $dbu)}]

set pads 0
set pad_boxes {}
set straps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMax]} {
    set side north
  } elseif {[$box yMax] < [$core yMin]} {
    set side south
  } else {
    continue
  }
  lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set x0 [expr {[$box xMin] + $inset}]
  set x1 [expr {[$box xMax] - $inset}]

  if {$master eq "sg13g2_IOPadVdd"} {
    # Join the VDD ring to the pad's TopMetal2 pin, 141.5 to 156.5 um from its outer edge
    set net_name VDD
    set layer_name TopMetal2
    lassign [ring_side VDD $side] rx0 ry0 rx1 ry1
    if {$side eq "north"} {
      set y0 $ry0
      set y1 [expr {[$box yMax] - round(145.0 * $dbu)}]
    } else {
      set y0 [expr {[$box yMin] + round(145.0 * $dbu)}]
      set y1 $ry1
    }
  } else {
    # Join the VSS ring to the pad's TopMetal1 rail, 160 to 178 um from its outer edge
    set net_name VSS
    set layer_name TopMetal1
    lassign [ring_side VSS $side] rx0 ry0 rx1 ry1
    if {$side eq "north"} {
      set y0 $ry0
      set y1 [expr {[$box yMax] - round(162.0 * $dbu)}]
    } else {
      set y0 [expr {[$box yMin] + round(162.0 * $dbu)}]
      set y1 $ry1
    }
  }

  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set layer [$tech findLayer $layer_name]
  foreach range [free_ranges $x0 $x1 $y0 $y1 [layer_boxes $other $layer_name] $clearance] {
    lassign $range low high
    if {$high - $low < round(5.0 * $dbu)} continue
    foreach piece [split_range $low $high $widest $gap $grid] {
      lassign $piece low high
      odb::dbSBox_create $swire $layer $low $y0 $high $y1 STRIPE
      lappend straps [list $net_name $layer_name $low $y0 $high $y1]
      puts [format "strap %s %s on %s, x %.2f to %.2f, y %.2f to %.2f" [$inst getName] $net_name $layer_name \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
  incr pads
}
if {$pads != 6} {
  error "found $pads core supply pads on the north and south sides instead of 6"
}

# Remove the mesh's TopVia2 arrays under the new straps
# pdngen leaves a crossing without vias where it already holds one, so a VSS strap
# that takes in a mesh strap would reach its ring through the mesh strap's 3 um array
# alone. The arrays are built again over the whole crossing below.
set old_vias {}
foreach strap $straps {
  lassign $strap net_name layer_name sx0 sy0 sx1 sy1
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      if {[$box xMin] < $sx0 || [$box xMax] > $sx1 || [$box yMin] < $sy0 || [$box yMax] > $sy1} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend old_vias $box
      }
    }
  }
}
foreach box [lsort -unique $old_vias] {
  odb::dbSBox_destroy $box
}
puts "removed [llength [lsort -unique $old_vias]] mesh via arrays under the pad straps"

# Put vias where the VSS straps cross their ring
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
pdngen

# Keep TopVia2 out of the supply pads and their bond pads
# The connection also puts arrays where the bond pad's TopMetal1 and TopMetal2 meet,
# where the kit's rules bar TopVia2 (Pad.kR, Pad.gR: 10,800 and 1,536 markers in runs
# closure and closure-2, all over the bond pads of the north VDD pads). Each strap
# meets its pad on its own layer and its ring outside the pad, so no array inside a
# pad or a bond pad is needed.
foreach inst [$block getInsts] {
  if {![string match bondpad_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pad_vias 0
foreach net_name {VDD VSS} {
  foreach box [topvia2_arrays $net_name] {
    foreach pad $pad_boxes {
      lassign $pad px0 py0 px1 py1
      if {[$box xMax] > $px0 && [$box xMin] < $px1 && [$box yMax] > $py0 && [$box yMin] < $py1} {
        odb::dbSBox_destroy $box
        incr pad_vias
        break
      }
    }
  }
}
puts "removed $pad_vias TopVia2 arrays inside the north and south supply pads and the bond pads"

# Keep TopVia2 off the pads' own TopMetal2 supply pins
# A pad joins its TopMetal1 and TopMetal2 supply pins with TopVia2 of its own, so an
# array that pdngen puts over such a pin overlaps the pad's cuts and breaks TV2.a and
# TV2.b (one array in each east and west VDD pad). The ring's strap meets the pin on
# TopMetal2, so the pin needs no array. Arrays over the pads' TopMetal1 rails, where a
# pad has no TopVia2, stay: they feed the east and west VSS pads.
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
  }
  error "unknown orientation $orient"
}
proc master_box_to_die {inst x0 y0 x1 y1} {
  set orient [$inst getOrient]
  set master [$inst getMaster]
  lassign [orient_point $orient 0 0] ax ay
  lassign [orient_point $orient [$master getWidth] [$master getHeight]] bx by
  set ox [expr {[[$inst getBBox] xMin] - min($ax, $bx)}]
  set oy [expr {[[$inst getBBox] yMin] - min($ay, $by)}]
  lassign [orient_point $orient $x0 $y0] cx cy
  lassign [orient_point $orient $x1 $y1] dx dy
  return [list [expr {$ox + min($cx, $dx)}] [expr {$oy + min($cy, $dy)}] \
    [expr {$ox + max($cx, $dx)}] [expr {$oy + max($cy, $dy)}]]
}
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal2"} continue
        lappend pin_boxes [list [$net getName] {*}[master_box_to_die $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
}
set pin_vias 0
foreach net_name {VDD VSS} {
  foreach box [topvia2_arrays $net_name] {
    foreach pin $pin_boxes {
      lassign $pin pin_net px0 py0 px1 py1
      if {$pin_net ne $net_name} continue
      if {[$box xMax] > $px0 && [$box xMin] < $px1 && [$box yMax] > $py0 && [$box yMin] < $py1} {
        puts [format "removed the %s TopVia2 array at (%.2f, %.2f) over a pad's TopMetal2 pin" $net_name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        odb::dbSBox_destroy $box
        incr pin_vias
        break
      }
    }
  }
}
puts "removed $pin_vias TopVia2 arrays over the pads' TopMetal2 supply pins"

# Check that every VSS strap has its array to the ring
foreach strap $straps {
  lassign $strap net_name layer_name sx0 sy0 sx1 sy1
  if {$layer_name ne "TopMetal1"} continue
  set cuts 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] < $sx0 || [$box xMax] > $sx1 || [$box yMin] < $sy0 || [$box yMax] > $sy1} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopVia2"} { incr cuts }
      }
    }
  }
  puts [format "strap %s at x %.2f to %.2f: %d TopVia2 cuts to the ring" $net_name \
    [expr {$sx0 / double($dbu)}] [expr {$sx1 / double($dbu)}] $cuts]
  if {$cuts == 0} {
    error "the $net_name strap at x [expr {$sx0 / double($dbu)}] has no via array to its ring"
  }
}
