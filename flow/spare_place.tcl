# Spare cell clusters

# Cells of one cluster, widest first, as name and master
set ::spare_mix {
  flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1 buffer sg13g2_buf_16 mux sg13g2_mux2_1
  xor sg13g2_xor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 low0 sg13g2_tielo
  low1 sg13g2_tielo low2 sg13g2_tielo low3 sg13g2_tielo high sg13g2_tiehi
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 diode0 sg13g2_antennanp diode1 sg13g2_antennanp
}

# Free sites of every row, as lists of site index pairs
# A site is taken by any placed cell, macro halo or placement blockage over it.
proc spare_rows {block} {
  # Join the rows that macros split into one row a height, with their gaps blocked
  set segments [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] \
      [$site getWidth] [$site getHeight] [$row getOrient]]
  }
  set left inf
  set right 0
  dict for {y parts} $segments {
    foreach part $parts {
      set left [expr {min($left, [lindex $part 0])}]
      set right [expr {max($right, [lindex $part 1])}]
    }
  }
  set rows {}
  set gaps {}
  foreach y [lsort -integer [dict keys $segments]] {
    set parts [lsort -integer -index 0 [dict get $segments $y]]
    set end $left
    foreach part $parts {
      lassign $part from to width height orient
      if {($from - $left) % $width} { error "spare cells: row at $y is off the site grid" }
      if {$from > $end} { lappend gaps [list $end $y $from [expr {$y + 1}]] }
      set end [expr {max($end, $to)}]
    }
    if {$end < $right} { lappend gaps [list $end $y $right [expr {$y + 1}]] }
    lappend rows [list $y $left $width [expr {($right - $left) / $width}] $height $orient]
  }
  set row_height [lindex $rows 0 4]
  set first_y [lindex $rows 0 0]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    if {[lindex $rows $index 0] != $first_y + $index * $row_height} { error "spare cells: rows are not contiguous" }
  }

  set blocked [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  lappend boxes {*}$gaps
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low [expr {max(0, ($y0 - $first_y) / $row_height)}]
    set high [expr {min([llength $rows] - 1, ($y1 - 1 - $first_y) / $row_height)}]
    for {set index $low} {$index <= $high} {incr index} {
      dict lappend blocked $index [list $x0 $x1]
    }
  }

  set ::spare_rows {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y x width count height orient
    set free {}
    set start 0
    set taken {}
    if {[dict exists $blocked $index]} { set taken [lsort -integer -index 0 [dict get $blocked $index]] }
    foreach interval $taken {
      lassign $interval x0 x1
      set end [expr {int(floor(double($x0 - $x) / $width))}]
      if {$end > $start} { lappend free [list $start [expr {min($end, $count)}]] }
      set start [expr {max($start, int(ceil(double($x1 - $x) / $width)))}]
    }
    if {$start < $count} { lappend free [list $start $count] }
    lappend ::spare_rows [list $y $x $width $count $height $orient $free]
  }
}

# Free sites of a row inside a window of site indices
proc spare_clip {free from to} {
  set clipped {}
  foreach interval $free {
    lassign $interval start end
    set start [expr {max($start, $from)}]
    set end [expr {min($end, $to)}]
    if {$end > $start} { lappend clipped [list $start $end] }
  }
  return $clipped
}

# Fit the cluster's cells into the free sites of a window
# Cells go widest first into the smallest gap that holds them, in the rows nearest the
# window's middle first. Returns cell, row and site triples, or nothing if one fails.
proc spare_pack {window widths} {
  lassign $window row_low row_high site_low site_high
  set middle [expr {($row_low + $row_high) / 2.0}]
  set order {}
  for {set index $row_low} {$index <= $row_high} {incr index} {
    lappend order [list $index [expr {abs($index - $middle)}]]
  }
  set gaps {}
  foreach entry [lsort -real -index 1 $order] {
    set index [lindex $entry 0]
    foreach interval [spare_clip [lindex $::spare_rows $index 6] $site_low $site_high] {
      lappend gaps [list $index {*}$interval]
    }
  }
  set placed {}
  foreach {name sites} $widths {
    set best -1
    set best_left inf
    for {set gap 0} {$gap < [llength $gaps]} {incr gap} {
      lassign [lindex $gaps $gap] index start end
      set left [expr {$end - $start - $sites}]
      if {$left >= 0 && $left < $best_left} {
        set best $gap
        set best_left $left
      }
    }
    if {$best < 0} { return {} }
    lassign [lindex $gaps $best] index start end
    lappend placed [list $name $index $start]
    lset gaps $best [list $index [expr {$start + $sites}] $end]
  }
  return $placed
}

# Take the placed cells' sites out of the free rows
proc spare_take {placed widths} {
  foreach entry $placed {
    lassign $entry name index start
    set end [expr {$start + [dict get $widths $name]}]
    set free {}
    foreach interval [lindex $::spare_rows $index 6] {
      lassign $interval from to
      if {$to <= $start || $from >= $end} {
        lappend free $interval
        continue
      }
      if {$from < $start} { lappend free [list $from $start] }
      if {$to > $end} { lappend free [list $end $to] }
    }
    lset ::spare_rows $index 6 $free
  }
}

# Pins of the clock tree's branch nets with room for another leaf
# A branch net drives leaf buffers; with fewer than 8 loads it can take one more.
proc spare_branches {block} {
  set points {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} { incr buffers }
    }
    if {$buffers == 0 || $loads >= 8} continue
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y [$net getName] $loads]
    }
  }
  return $points
}

# Nearest branch pin to a point, as distance, net and loads
proc spare_nearest_branch {points x y} {
  set best [list inf "" 0]
  foreach point $points {
    lassign $point px py net loads
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < [lindex $best 0]} { set best [list $distance $net $loads] }
  }
  return $best
}

# Region of a unit: its cells' middle 90 percent in x and y
proc spare_region {block patterns exclude} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set match 0 }
    }
    if {!$match || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 20} { error "spare cells: too few cells for $patterns" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  set low [expr {$count / 20}]
  set high [expr {$count - 1 - $count / 20}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $count]
}

# Find the window of a tile with the most free area that holds a cluster
# Windows are 96 sites wide (46 um) and 10 rows high (38 um), so that a cluster spans
# less than 50 um. A window needs a branch net with room within 100 um of its middle.
proc spare_window {tile widths branches reach} {
  lassign $tile x0 y0 x1 y1
  lassign [lindex $::spare_rows 0] first_y row_x site_width count row_height
  set window_sites 96
  set window_rows 10
  set row_low [expr {max(0, int(($y0 - $first_y) / $row_height))}]
  set row_high [expr {min([llength $::spare_rows] - $window_rows, int(($y1 - $first_y) / $row_height))}]
  set site_low [expr {max(0, int(($x0 - $row_x) / $site_width))}]
  set site_high [expr {min($count - $window_sites, int(($x1 - $row_x) / $site_width))}]
  set candidates {}
  for {set row $row_low} {$row <= $row_high} {incr row 2} {
    for {set site $site_low} {$site <= $site_high} {incr site 20} {
      set free 0
      for {set index $row} {$index < $row + $window_rows} {incr index} {
        foreach interval [spare_clip [lindex $::spare_rows $index 6] $site [expr {$site + $window_sites}]] {
          incr free [expr {[lindex $interval 1] - [lindex $interval 0]}]
        }
      }
      lappend candidates [list $free $row $site]
    }
  }
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate free row site
    set middle_x [expr {$row_x + ($site + $window_sites / 2) * $site_width}]
    set middle_y [expr {$first_y + ($row + $window_rows / 2) * $row_height}]
    if {[lindex [spare_nearest_branch $branches $middle_x $middle_y] 0] > $reach} continue
    set window [list $row [expr {$row + $window_rows - 1}] $site [expr {$site + $window_sites}]]
    set placed [spare_pack $window $widths]
    if {[llength $placed]} { return [list $free $placed] }
  }
  return {}
}
