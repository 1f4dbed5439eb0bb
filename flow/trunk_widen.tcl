# Clock trunk widening on the routed database

source flow/trunk_nets.tcl

# Read a wire into a list of items, with each path's rule on the path
# The decoder's rectangle call takes output arguments that Tcl cannot pass, so a
# rectangle's four offsets are read from the wire's own data after the last point.
proc wire_items {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set position 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode >= 4 && $opcode <= 7} { set position [$decoder getJunctionId] }
    switch $opcode {
      0 { lappend items [list path [$decoder getWireType] [$decoder getLayer] NULL] }
      1 { lappend items [list junction [$decoder getWireType] [$decoder getLayer] NULL [$decoder getJunctionValue]] }
      2 { lappend items [list short [$decoder getWireType] [$decoder getLayer] NULL [$decoder getJunctionValue]] }
      4 { lappend items [list point $position {*}[$decoder getPoint]] }
      5 { lappend items [list point $position {*}[$decoder getPoint_ext]] }
      6 { lappend items [list via $position [$decoder getVia]] }
      7 { lappend items [list tech_via $position [$decoder getTechVia]] }
      8 {
        while {([$wire getOpcode [incr position]] & 31) != 14} {}
        lappend items [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$position + $offset}] }]]
        incr position 3
      }
      9 { lappend items [list iterm [$decoder getITerm]] }
      10 { lappend items [list bterm [$decoder getBTerm]] }
      11 { lset items end 3 [[$decoder getRule] getNonDefaultRule] }
      12 { return $items }
      default { error "[[$wire getNet] getName]: wire opcode $opcode is not handled" }
    }
  }
}

# Start a path with the rule's width on its layer
proc start_path {encoder kind type layer ndr junction} {
  set rule NULL
  if {$ndr ne "NULL"} { set rule [$ndr getLayerRule $layer] }
  set args [list $type]
  if {$rule ne "NULL"} { lappend args $rule }
  switch $kind {
    path { $encoder newPath $layer {*}$args }
    junction { $encoder newPath $junction {*}$args }
    short { $encoder newPathShort $junction $layer {*}$args }
  }
}

# Write a wire from its items, in the form that the router reads back
# The router's database reader keeps the layer of a path's first via for the whole path,
# joins a turn into a following point that has its own extension, and places a
# rectangle at the path's first point, so it misreads most wires that the router wrote
# itself. Each via, each such point and each rectangle therefore starts a new path at
# a junction, which leaves every shape as it was. A rule other than NULL goes on every
# path but those whose item index is a key of keep, and a type other than "" replaces
# the wire type.
proc write_wire {wire items ndr type {keep {}}} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set after_via -1
  set junction_point 0
  set points 0
  set last -1
  set index -1
  foreach item $items {
    incr index
    set kind [lindex $item 0]
    if {$kind eq "patch"} {
      lassign $item kind layer x y x1 y1 x2 y2
      $encoder newPath $layer [expr {$type eq "" ? "ROUTED" : $type}]
      $encoder addPoint $x $y
      $encoder addRect $x1 $y1 $x2 $y2
      set after_via -1
      continue
    }
    if {$kind in {path junction short}} {
      lassign $item kind path_type layer path_ndr old
      if {$type ne ""} { set path_type $type }
      if {$ndr ne "NULL" && ![dict exists $keep $index]} { set path_ndr $ndr }
      set junction ""
      if {$kind ne "path"} { set junction [dict get $ids $old] }
      start_path $encoder $kind $path_type $layer $path_ndr $junction
      set junction_point [expr {$kind eq "junction"}]
      set points $junction_point
      set last $junction
      set after_via -1
      continue
    }

    # Give the junction's own point the junction's id
    if {$kind eq "point" && $junction_point} {
      dict set ids [lindex $item 1] $junction
      set junction_point 0
      continue
    }

    # Split after a via, and before a rectangle or a point with its own extension
    if {$after_via >= 0 && $kind in {point via tech_via rect}} {
      start_path $encoder junction $path_type $layer $path_ndr $after_via
      set after_via -1
      set points 1
    }
    if {($kind eq "rect" || ($kind eq "point" && [llength $item] == 5)) && $points >= 2} {
      start_path $encoder junction $path_type $layer $path_ndr $last
      set points 1
    }

    switch $kind {
      point {
        set last [$encoder addPoint {*}[lrange $item 2 end]]
        dict set ids [lindex $item 1] $last
        incr points
      }
      via - tech_via {
        set via [lindex $item 2]
        if {$kind eq "via"} { set last [$encoder addVia $via] } else { set last [$encoder addTechVia $via] }
        dict set ids [lindex $item 1] $last
        set bottom [$via getBottomLayer]
        if {$layer eq $bottom} { set layer [$via getTopLayer] } else { set layer $bottom }
        set after_via $last
      }
      rect { $encoder addRect {*}[lrange $item 1 end] }
      iterm { $encoder addITerm [lindex $item 1] }
      bterm { $encoder addBTerm [lindex $item 1] }
    }
  }
  $encoder end
}

# List the shapes of a wire as layer, via flag, box and pin
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set iterm [$shape cget -iterm]
      if {$iterm ne "NULL"} { set iterm [$iterm getId] }
      lappend shapes [list [[$shape cget -layer] getName] [$box isVia] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $iterm]
    }
  }
  return [lsort $shapes]
}

# List the metal boxes of a wire, with a via's enclosure on each of its two layers
proc metal_boxes {wire} {
  set boxes {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        lappend boxes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getVia] }
      set point [$shape cget -point]
      set x [$point getX]
      set y [$point getY]
      foreach enclosure [$via getBoxes] {
        set layer [$enclosure getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$enclosure xMin]}] [expr {$y + [$enclosure yMin]}] \
          [expr {$x + [$enclosure xMax]}] [expr {$y + [$enclosure yMax]}]]
      }
    }
  }
  return $boxes
}

# Set the type of every wire but the listed ones
proc set_wire_types {block type skip} {
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} continue
    write_wire $wire [wire_items $wire] NULL $type
    incr count
  }
  return $count
}

# Rewrite every wire for the router's reader, and stop if a shape moves
proc rewrite_wires {block} {
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set before [wire_shapes $wire]
    write_wire $wire [wire_items $wire] NULL ""
    if {[wire_shapes $wire] ne $before} { error "rewriting [$net getName] changed its shapes" }
    incr count
  }
  return $count
}

proc grow {box distance} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $distance}] [expr {$y1 - $distance}] [expr {$x2 + $distance}] [expr {$y2 + $distance}]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Cover boxes with windows of whole tiles, joined along each row
proc tile_windows {boxes tile margin} {
  set rows {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set row [expr {$y1 / $tile}]} {$row <= $y2 / $tile} {incr row} {
      for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile} {incr column} {
        dict set rows $row $column 1
      }
    }
  }
  set windows {}
  dict for {row columns} $rows {
    set columns [lsort -integer [dict keys $columns]]
    set first [lindex $columns 0]
    set previous $first
    foreach column [concat [lrange $columns 1 end] [list {}]] {
      if {$column ne "" && $column == $previous + 1} {
        set previous $column
        continue
      }
      lappend windows [list [expr {$first * $tile - $margin}] [expr {$row * $tile - $margin}] \
        [expr {($previous + 1) * $tile + $margin}] [expr {($row + 1) * $tile + $margin}]]
      set first $column
      set previous $column
    }
  }
  return $windows
}

# Join windows while the joined window adds less than the given area
# Each window costs the checker about 2 s of setup on one thread, as much as checking
# 15,000 um2 of the core.
proc join_windows {windows limit} {
  set joined 1
  while {$joined} {
    set joined 0
    set count [llength $windows]
    for {set i 0} {$i < $count && !$joined} {incr i} {
      lassign [lindex $windows $i] ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $windows $j] bx1 by1 bx2 by2
        set box [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        lassign $box x1 y1 x2 y2
        set added [expr {double($x2 - $x1) * ($y2 - $y1) - double($ax2 - $ax1) * ($ay2 - $ay1) - double($bx2 - $bx1) * ($by2 - $by1)}]
        if {$added < $limit} {
          set windows [lreplace [lreplace $windows $j $j] $i $i $box]
          set joined 1
          break
        }
      }
    }
  }
  return $windows
}

# Run the router's checker on windows and collect its markers
# A marker is keyed by its type, layer, box and sources, so that the same violation
# found in two overlapping windows counts once.
proc router_markers {block windows report} {
  set markers {}
  foreach window $windows {
    set start [clock milliseconds]
    drt::check_drc -box $window -output_file $report -marker_name trunk_widen
    set category [$block findMarkerCategory trunk_widen]
    if {$category ne "NULL"} {
      foreach type [$category getMarkerCategories] {
        if {[$type getMarkerCount] >= [$type getMaxMarkers]} {
          error "[$type getName] markers reach the checker's limit of [$type getMaxMarkers] in window $window"
        }
      }
    }
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    foreach {type sources box} $lines {
      if {$type eq ""} break
      if {![regexp {^violation type: (.*)$} $type -> type]
          || ![regexp {srcs: (.*)$} $sources -> sources]
          || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box -> x1 y1 x2 y2 layer]} {
        error "unread marker in $report: $type $sources $box"
      }
      set corners [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]
      dict set markers [list $type $layer {*}$corners [lsort $sources]] 1
    }
    lassign $window x1 y1 x2 y2
    progress [format "window %.0f x %.0f um at (%.0f %.0f) in %.1f s" [expr {($x2 - $x1) / 1000.0}] \
      [expr {($y2 - $y1) / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
  return $markers
}

proc progress {message} {
  puts [format "trunk_widen: %4d s  %s" [expr {[clock seconds] - $::start}] $message]
  flush stdout
}
set start [clock seconds]
set script [info script]

# Check one database in windows, when called by the step itself
# The router reads the database once in a session and never again, so every check of a
# changed database runs in an OpenROAD process of its own. The database must hold its
# wires in the form that write_wire gives them.
if {[info exists ::env(TRUNK_CHECK)]} {
  read_db $::env(TRUNK_CHECK)
  set block [ord::get_db_block]
  progress "checking $::env(TRUNK_CHECK)"
  set file [open $::env(TRUNK_WINDOWS)]
  set windows [read $file]
  close $file
  set markers [router_markers $block $windows $::env(TRUNK_MARKERS).rpt]
  set file [open $::env(TRUNK_MARKERS) w]
  puts $file [join [dict keys $markers] \n]
  close $file
  progress "[dict size $markers] router markers in [llength $windows] windows"
  exit 0
}

set input $::env(TRUNK_INPUT)
set output $::env(TRUNK_OUTPUT)
set reports $::env(TRUNK_REPORTS)
file mkdir $reports
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ndr [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} { error "the database has no clock_trunk rule" }
progress "read $input"

# Rewrite every wire for the router's reader, and keep a copy to check against
progress "rewrote [rewrite_wires $block] wires with the same shapes"
set rewritten_input $reports/trunk_widen_input.odb
write_db $rewritten_input

# Find the trunk and its narrow segments
set trunk [trunk_nets $block pad_clk_core]
set trunk_names {}
set original {}
set narrow {}
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk net [$net getName] is not routed" }
  dict set trunk_names [$net getName] 1
  dict set original [$net getName] [wire_items $wire]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer_name via x1 y1 x2 y2
    if {!$via && min($x2 - $x1, $y2 - $y1) < [[$ndr getLayerRule [$tech findLayer $layer_name]] getWidth]} {
      lappend narrow [list $x1 $y1 $x2 $y2]
    }
  }
}
progress "[llength $trunk] trunk nets from pad_clk_core, [llength $narrow] segments under the rule's width"

# Reach the pad on its Metal3 pin
# The pad's p2c pin is 0.29 um wide on Metal2 and sits in the pad's Metal2 obstruction,
# so a wire of the rule's width there overlaps the obstruction. The pin's Metal3 shape
# is 0.5 um wide and clear of the obstruction, so the Metal2 from the pin to its first
# via is moved to Metal3 and that via is left out. The router does not always name the
# pin on the wire, and the ECO's router wrote the access as three paths (a run from the
# pin, a stub, and the via alone; run closure-2, which left two Metal2 shorts there), so
# the run is found by its points: every Metal2 path that shares a point with a path
# starting in the pin, up to its via to Metal3. A run that reaches further than 10 um
# from the pin, or leaves Metal2 downwards, is left as it is and reported.
proc on_points {x y points} {
  set previous {}
  foreach point $points {
    lassign $point px py
    if {$px == $x && $py == $y} { return 1 }
    if {[llength $previous]} {
      lassign $previous qx qy
      if {($px == $qx && $px == $x && $y >= min($py, $qy) && $y <= max($py, $qy))
          || ($py == $qy && $py == $y && $x >= min($px, $qx) && $x <= max($px, $qx))} { return 1 }
    }
    set previous $point
  }
  return 0
}
proc touches {a b} {
  foreach point $a { if {[on_points {*}$point $b]} { return 1 } }
  foreach point $b { if {[on_points {*}$point $a]} { return 1 } }
  return 0
}
set pad_pin [[$block findInst pad_clk_core] findITerm p2c]
set root [$pad_pin getNet]
set lower [$tech findLayer Metal2]
set upper [$tech findLayer Metal3]
set items [dict get $original [$root getName]]
set pin_box [$pad_pin getBBox]
set reach [expr {10 * $dbu}]

# Split the wire into its paths, each with its points on its first layer and its first via
set groups {}
set index -1
foreach item $items {
  incr index
  if {[lindex $item 0] in {path junction short}} {
    lappend groups [dict create first $index layer [lindex $item 2] points {} via -1 via_ok 1]
    continue
  }
  if {![llength $groups]} continue
  set group [lindex $groups end]
  if {[dict get $group via] >= 0} continue
  switch [lindex $item 0] {
    point { dict lappend group points [lrange $item 2 3] }
    via - tech_via {
      set via [lindex $item 2]
      dict set group via $index
      dict set group via_ok [expr {[$via getBottomLayer] eq $lower && [$via getTopLayer] eq $upper}]
    }
  }
  lset groups end $group
}

# Take the paths that start in the pin, then those that share a point with them
set run {}
set count [llength $groups]
for {set i 0} {$i < $count} {incr i} {
  set group [lindex $groups $i]
  if {[dict get $group layer] ne $lower} continue
  foreach point [dict get $group points] {
    lassign $point x y
    if {$x >= [$pin_box xMin] && $x <= [$pin_box xMax] && $y >= [$pin_box yMin] && $y <= [$pin_box yMax]} {
      dict set run $i 1
      break
    }
  }
}
set grown 1
while {$grown} {
  set grown 0
  for {set i 0} {$i < $count} {incr i} {
    set group [lindex $groups $i]
    if {[dict exists $run $i] || [dict get $group layer] ne $lower} continue
    dict for {j unused} $run {
      if {[touches [dict get $group points] [dict get [lindex $groups $j] points]]} {
        dict set run $i 1
        set grown 1
        break
      }
    }
  }
}
set problem ""
dict for {i unused} $run {
  set group [lindex $groups $i]
  if {![dict get $group via_ok]} { set problem "a path leaves the pad's Metal2 run, not to Metal3" }
  foreach point [dict get $group points] {
    lassign $point x y
    if {$x < [$pin_box xMin] - $reach || $x > [$pin_box xMax] + $reach
        || $y < [$pin_box yMin] - $reach || $y > [$pin_box yMax] + $reach} {
      set problem [format "the pad's Metal2 run reaches (%.2f, %.2f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

# Move the run to Metal3 and leave its vias to Metal3 out
# A path that is then a lone point goes, and a junction on it moves to an earlier point
# at the same place.
set moved {}
if {$problem ne ""} {
  progress "left [$root getName] at the pad on Metal2: $problem"
} elseif {[dict size $run]} {
  set converted {}
  set dropped_via {}
  dict for {i unused} $run {
    set group [lindex $groups $i]
    dict set converted [dict get $group first] 1
    if {[dict get $group via] >= 0} { dict set dropped_via [dict get $group via] 1 }
    foreach point [dict get $group points] { dict set moved $point 1 }
  }
  # Renumber junctions that named a dropped via
  set renamed {}
  set result {}
  set last ""
  set index -1
  set pending {}
  foreach item $items {
    incr index
    set kind [lindex $item 0]
    if {$kind in {path junction short}} {
      if {[llength $pending]} { lappend result {*}$pending }
      set pending {}
      if {$kind ne "path" && [dict exists $renamed [lindex $item 4]]} { lset item 4 [dict get $renamed [lindex $item 4]] }
      if {[dict exists $converted $index]} { lset item 2 $upper }
      set pending [list $item]
      continue
    }
    if {[dict exists $dropped_via $index]} {
      dict set renamed [lindex $item 1] $last
      continue
    }
    if {$kind eq "point"} { set last [lindex $item 1] }
    lappend pending $item
  }
  if {[llength $pending]} { lappend result {*}$pending }
  # Take out plain paths that are only one point, where an earlier point stands at the place
  set final {}
  set places {}
  set count [llength $result]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $result $i]
    set kind [lindex $item 0]
    if {$kind eq "path" && $i + 1 < $count && [lindex $result [expr {$i + 1}] 0] eq "point"
        && ($i + 2 == $count || [lindex $result [expr {$i + 2}] 0] in {path junction short})} {
      set point [lindex $result [expr {$i + 1}]]
      set place [lrange $point 2 3]
      if {[dict exists $places $place]} {
        dict set renamed [lindex $point 1] [dict get $places $place]
        incr i
        continue
      }
    }
    if {$kind in {junction short} && [dict exists $renamed [lindex $item 4]]} {
      lset item 4 [dict get $renamed [lindex $item 4]]
    }
    if {$kind eq "point" && ![dict exists $places [lrange $item 2 3]]} {
      dict set places [lrange $item 2 3] [lindex $item 1]
    }
    lappend final $item
  }
  dict set original [$root getName] $final
}
progress "moved [dict size $moved] points of [$root getName] at the pad to Metal3"

# Write a trunk net with a patch over each segment and each narrow gap
# The router's reader takes every path at the layer's default width and ignores the
# rule, so the patches are what its checker and its search see of the wide metal. A
# gap under the spacing between two shapes of the net, such as a widened stub beside
# its own via, is filled, because the checker reports it as a notch.
proc write_trunk {net type} {
  set wire [$net getWire]
  set items [dict get $::original [$net getName]]
  set keep [kept_paths [$net getName]]
  write_wire $wire $items $::ndr $type $keep
  set boxes {}
  foreach shape [wire_shapes $wire] {
    lassign $shape layer_name via x1 y1 x2 y2
    if {!$via} { lappend boxes [list $layer_name $x1 $y1 $x2 $y2] }
  }
  set metal [metal_boxes $wire]
  set count [llength $metal]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $metal $i] layer_name ax1 ay1 ax2 ay2
    set spacing [[$::tech findLayer $layer_name] getSpacing [[$::ndr getLayerRule [$::tech findLayer $layer_name]] getWidth] 0]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $metal $j] other bx1 by1 bx2 by2
      if {$other ne $layer_name} continue
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      if {$x2 > $x1 && $y1 > $y2 && $y1 - $y2 < $spacing} {
        lappend boxes [list $layer_name $x1 $y2 $x2 $y1]
      } elseif {$y2 > $y1 && $x1 > $x2 && $x1 - $x2 < $spacing} {
        lappend boxes [list $layer_name $x2 $y1 $x1 $y2]
      }
    }
  }
  foreach box $boxes {
    lassign $box layer_name x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    lappend items [list patch [$::tech findLayer $layer_name] $x $y \
      [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
  }
  write_wire $wire $items $::ndr $type $keep
  return $boxes
}

proc kept_paths {name} {
  if {[dict exists $::kept $name]} { return [dict get $::kept $name] }
  return {}
}

# List the segments of a trunk net, widened but for its kept paths
proc segments {net keep} {
  set wire [$net getWire]
  write_wire $wire [dict get $::original [$net getName]] $::ndr ROUTED $keep
  set boxes {}
  foreach shape [wire_shapes $wire] {
    lassign $shape layer_name via x1 y1 x2 y2
    if {!$via} { lappend boxes [list $layer_name $x1 $y1 $x2 $y2] }
  }
  return $boxes
}

# Keep the paths of a trunk net that widen a segment touching a box
# Each path is kept in turn, and the ones that narrow a segment there are kept for good.
# The net is written again with its patches afterwards.
proc keep_paths_at {net layer_name box} {
  set name [$net getName]
  set keep [kept_paths $name]
  set wide [segments $net $keep]
  set found 0
  set index -1
  foreach item [dict get $::original $name] {
    incr index
    if {[lindex $item 0] ni {path junction short} || [dict exists $keep $index]} continue
    set trial $keep
    dict set trial $index 1
    set narrowed [segments $net $trial]
    foreach segment $wide {
      if {[lindex $segment 0] eq $layer_name && [lsearch -exact $narrowed $segment] < 0
          && [overlap [lrange $segment 1 end] $box]} {
        dict set ::kept $name $index 1
        incr found
        break
      }
    }
  }
  return $found
}

# Widen the trunk
set kept {}
set trunk_boxes {}
foreach net $trunk {
  dict set trunk_boxes [$net getName] [write_trunk $net ROUTED]
}
progress "widened every path of [llength $trunk] trunk nets"

# Index the trunk's metal by layer and 20 um cell, grown by its spacing
set cell [expr {20 * $dbu}]
proc index_trunk {} {
  global trunk_boxes cell tech
  set index {}
  dict for {name boxes} $trunk_boxes {
    foreach box $boxes {
      lassign $box layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      set spacing [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
      set keepout [grow [list $x1 $y1 $x2 $y2] $spacing]
      lassign $keepout kx1 ky1 kx2 ky2
      for {set row [expr {$ky1 / $cell}]} {$row <= $ky2 / $cell} {incr row} {
        for {set column [expr {$kx1 / $cell}]} {$column <= $kx2 / $cell} {incr column} {
          dict lappend index "$layer_name $column $row" [list $name $keepout [list $x1 $y1 $x2 $y2]]
        }
      }
    }
  }
  return $index
}

# List the trunk keepouts that a box enters, as net name and trunk box
proc crowded {index layer_name box} {
  global cell
  set found {}
  lassign $box x1 y1 x2 y2
  for {set row [expr {$y1 / $cell}]} {$row <= $y2 / $cell} {incr row} {
    for {set column [expr {$x1 / $cell}]} {$column <= $x2 / $cell} {incr column} {
      if {![dict exists $index "$layer_name $column $row"]} continue
      foreach entry [dict get $index "$layer_name $column $row"] {
        lassign $entry name keepout trunk_box
        if {[overlap $box $keepout]} { dict set found [list $name $trunk_box] 1 }
      }
    }
  }
  return [dict keys $found]
}

# Keep the paths behind a list of clashes and write their nets again
# A clash is a trunk net, a layer and a box. Returns the number of paths kept.
proc keep_clashes {clashes} {
  global block trunk_boxes
  set found 0
  set nets {}
  foreach clash [lsort -unique $clashes] {
    lassign $clash name layer_name box
    incr found [keep_paths_at [$block findNet $name] $layer_name $box]
    dict set nets $name 1
  }
  dict for {name -} $nets {
    dict set trunk_boxes $name [write_trunk [$block findNet $name] ROUTED]
  }
  return $found
}

# Keep the paths at the markers of an earlier try at their routed width
# A widened path can pass the router's own repair and still leave a spacing marker
# beside a pin access (a second ECO pass on run closure). The ECO target then runs the
# step again with that try's new markers in TRUNK_KEEP.
if {[info exists ::env(TRUNK_KEEP)]} {
  set file [open $::env(TRUNK_KEEP)]
  set clashes {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {![regexp {^\{[^\}]*\} (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (.*)$} $line -> layer_name x1 y1 x2 y2 sources]} {
      error "unread marker line in $::env(TRUNK_KEEP): $line"
    }
    foreach source $sources {
      set name [string map {\\ ""} [regsub {^net:} $source ""]]
      if {[dict exists $trunk_boxes $name]} {
        lappend clashes [list $name $layer_name [grow [list $x1 $y1 $x2 $y2] [expr {2 * $dbu}]]]
      }
    }
  }
  close $file
  progress "kept [keep_clashes $clashes] paths at their routed width at [llength $clashes] markers of the earlier try"
}

# Keep the trunk paths that crowd a supply wire at the width they were routed at
# Supply wires are never rerouted here, so only the trunk can give way.
set index [index_trunk]
set supply_clashes {}
set supply_boxes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_boxes
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        foreach hit [crowded $index [$layer getName] $corners] {
          lassign $hit name trunk_box
          lappend supply_clashes [list $name [$layer getName] $trunk_box]
        }
      }
    }
  }
}
progress "[llength $supply_clashes] trunk segments crowd a supply wire among $supply_boxes supply boxes, [keep_clashes $supply_clashes] paths kept"

# Keep the trunk paths that crowd each other at the width they were routed at
# Two widened stubs of the balance's delay chains can sit on neighbouring tracks. The
# trunk is never rerouted, so both paths keep their routed width, with patches.
while {1} {
  set index [index_trunk]
  set clashes {}
  dict for {name boxes} $trunk_boxes {
    foreach box $boxes {
      set layer_name [lindex $box 0]
      foreach hit [crowded $index $layer_name [lrange $box 1 end]] {
        lassign $hit other other_box
        if {$other eq $name} continue
        lappend clashes [list $name $layer_name [lrange $box 1 end]] [list $other $layer_name $other_box]
      }
    }
  }
  if {[llength $clashes] == 0 || [keep_clashes $clashes] == 0} break
}
set index [index_trunk]
set count 0
dict for {name paths} $kept { incr count [dict size $paths] }
progress "[llength $clashes] trunk segments crowd other trunk nets, $count paths of [dict size $kept] nets kept at their routed width: [dict keys $kept]"

# Find the signal nets that the trunk's metal crowds
set neighbours {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $trunk_names [$net getName]]} continue
  set boxes [metal_boxes $wire]
  foreach box $boxes {
    if {[llength [crowded $index [lindex $box 0] [lrange $box 1 end]]] > 0} {
      dict set neighbours [$net getName] [lmap box $boxes { lrange $box 1 end }]
      break
    }
  }
}
progress "[dict size $neighbours] signal nets crowd the widened trunk"

# Reroute the crowded nets around the trunk
# Every other wire is marked FIXED for the router, so that it routes only the crowded
# nets and leaves the rest of the chip, with its older markers, as it was. The router
# runs step by step: one pass over the whole chip routes the nets, and the repair steps
# that follow each change the costs, which keeps the router on the tiles of the nets'
# guides around its markers instead of another pass over the whole chip.
set trunk_shapes {}
foreach net $trunk {
  dict set trunk_shapes [$net getName] [wire_shapes [$net getWire]]
}
set route_report $reports/trunk_widen_route_drc.rpt
file delete $route_report
if {[dict size $neighbours] > 0} {
  progress "marked [set_wire_types $block FIXED $neighbours] wires FIXED"
  dict for {name -} $neighbours {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }

  # Route the nets in one pass over the chip
  # A step takes the tile size in gcells, the tile offset, the maze rounds, the costs of
  # a violation, a marker and a fixed shape, the marker decay, the rip-up mode (0 around
  # markers, 3 unrouted nets only) and whether to follow the guides.
  detailed_route -single_step_dr -no_pin_access -output_drc $route_report -verbose 1
  drt::step_dr 7 0 8 8 0 80 0.95 3 1
  progress "routed [dict size $neighbours] nets, [drt::detailed_route_num_drvs] router markers"

  # Skip the router's second pass with an offset beyond the chip
  # The second pass visits every tile of the chip whatever the markers and takes as long
  # as the first. From the third on, a pass over more than 100 markers visits only tiles
  # with markers, and one over fewer works on the guides around them.
  drt::step_dr 7 100000 8 8 32 80 0.95 0 0
  foreach {offset drc marker fixed} {0 8 32 80 -2 16 32 80 -4 16 64 100 -1 32 64 100 -3 32 128 100 -5 64 128 100} {
    if {[drt::detailed_route_num_drvs] == 0} break
    drt::step_dr 7 $offset 8 $drc $marker $fixed 0.95 0 0
    progress "repair step at cost $drc: [drt::detailed_route_num_drvs] router markers"
  }
  drt::step_end
}

# Return every wire to ROUTED
progress "marked [set_wire_types $block ROUTED {}] wires ROUTED"
foreach net $trunk {
  if {[wire_shapes [$net getWire]] ne [dict get $trunk_shapes [$net getName]]} {
    error "the router changed the trunk net [$net getName]"
  }
}
set unrouted {}
dict for {name -} $neighbours {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  dict set neighbours $name [lmap box [metal_boxes $wire] { lrange $box 1 end }]
}
if {[llength $unrouted] > 0} { error "the router left [llength $unrouted] nets unrouted: $unrouted" }

# Tell whether a point lies on a centre line between two bounds
proc on_line {point axis centre low high} {
  if {$point eq ""} { return 0 }
  set across [lindex $point [expr {$axis - 2}]]
  set along [lindex $point [expr {3 - $axis}]]
  return [expr {$across == $centre && $along >= $low && $along <= $high}]
}

# Move a widened trunk segment off a marker by the widening on one side
# A rerouted net that reaches its pin beside a widened stub can have no other way in.
# The stub's centre line then moves away by the half of the added width, so that its
# near edge stays where the routed wire had it. Every point of the net's straight run on
# that line moves, with the vias at them, and the move is refused when a moved point holds a pin or a via down
# to it, when a segment leaving a moved point is not parallel to the move, or when the
# moved segment comes within spacing of another net's metal.
proc shift_segment {net layer_name marker} {
  global tech ndr block original
  set name [$net getName]
  set layer [$tech findLayer $layer_name]
  set shift [expr {([[$ndr getLayerRule $layer] getWidth] - [$layer getWidth]) / 2}]
  set spacing [$layer getSpacing [[$ndr getLayerRule $layer] getWidth] 1000000]
  lassign $marker mx1 my1 mx2 my2
  foreach segment [segments $net [kept_paths $name]] {
    lassign $segment segment_layer x1 y1 x2 y2
    if {$segment_layer ne $layer_name || ![overlap [list $x1 $y1 $x2 $y2] [grow $marker $spacing]]} continue
    # A move across the segment clears a marker beside it or at its corner, not one that
    # the segment overlaps across its width (run closure-6 had a corner marker at a stub's
    # end, which the move had refused while it asked for a marker beside the segment).
    set vertical [expr {$y2 - $y1 > $x2 - $x1}]
    if {$vertical ? ($mx1 < $x2 && $mx2 > $x1) : ($my1 < $y2 && $my2 > $y1)} continue
    if {$vertical} {
      set centre [expr {($x1 + $x2) / 2}]
      set step [expr {$mx1 + $mx2 > 2 * $centre ? -$shift : $shift}]
      set axis 2
      set low $y1
      set high $y2
    } else {
      set centre [expr {($y1 + $y2) / 2}]
      set step [expr {$my1 + $my2 > 2 * $centre ? -$shift : $shift}]
      set axis 3
      set low $x1
      set high $x2
    }
    set along [expr {5 - $axis}]
    set half [expr {$vertical ? ($x2 - $x1) / 2 : ($y2 - $y1) / 2}]
    set items [dict get $original $name]

    # Take in the whole straight run of the net on the centre line
    # The router can write one straight run as several paths, a wide one from a via and a
    # narrow one to the pin (run closure-6). Every stretch between two points on the line
    # that reaches the segment joins it, so that the run moves as one with the vias on it.
    set stretches {}
    set previous ""
    set coordinates {}
    foreach item $items {
      switch [lindex $item 0] {
        path - short { set previous "" }
        junction { set previous [dict get $coordinates [lindex $item 4]] }
        point {
          set here [lrange $item 2 3]
          dict set coordinates [lindex $item 1] $here
          if {$previous ne "" && [lindex $previous [expr {$axis - 2}]] == $centre
              && [lindex $here [expr {$axis - 2}]] == $centre} {
            set a [lindex $previous [expr {$along - 2}]]
            set b [lindex $here [expr {$along - 2}]]
            lappend stretches [list [expr {min($a, $b)}] [expr {max($a, $b)}]]
          }
          set previous $here
        }
        via - tech_via { dict set coordinates [lindex $item 1] $previous }
      }
    }
    set grown 1
    while {$grown} {
      set grown 0
      foreach stretch $stretches {
        lassign $stretch a b
        if {$b >= $low && $a <= $high && ($a < $low || $b > $high)} {
          set low [expr {min($low, $a)}]
          set high [expr {max($high, $b)}]
          set grown 1
        }
      }
    }

    # Find the points on the centre line and the segments that leave them
    set moved {}
    set refused 0
    set previous ""
    set coordinates {}
    set index -1
    foreach item $items {
      incr index
      switch [lindex $item 0] {
        path - short { set previous "" }
        junction { set previous [dict get $coordinates [lindex $item 4]] }
        point {
          set here [lrange $item 2 3]
          dict set coordinates [lindex $item 1] $here
          set on_line [on_line $here $axis $centre $low $high]
          if {$on_line} { dict set moved $index 1 }
          if {$previous ne "" && $on_line != [on_line $previous $axis $centre $low $high]
              && [lindex $previous [expr {$along - 2}]] != [lindex $here [expr {$along - 2}]]} {
            set refused 1
          }
          set previous $here
        }
        via - tech_via {
          dict set coordinates [lindex $item 1] $previous
          set via [lindex $item 2]
          if {[on_line $previous $axis $centre $low $high]
              && [[$via getBottomLayer] getRoutingLevel] < [$layer getRoutingLevel]} {
            set refused 1
          }
        }
        iterm - bterm {
          if {[on_line $previous $axis $centre $low $high]} { set refused 1 }
        }
      }
    }
    if {$refused || [dict size $moved] < 2} continue

    # Move the points, then check the new segment against the other nets
    set shifted $items
    dict for {index -} $moved {
      lset shifted $index $axis [expr {[lindex $shifted $index $axis] + $step}]
    }
    dict set original $name $shifted
    set box [expr {$vertical ? [list [expr {$x1 + $step}] [expr {min($y1, $low - $half)}] [expr {$x2 + $step}] [expr {max($y2, $high + $half)}]]
                            : [list [expr {min($x1, $low - $half)}] [expr {$y1 + $step}] [expr {max($x2, $high + $half)}] [expr {$y2 + $step}]]}]
    set clear 1
    foreach other [$block getNets] {
      set wire [$other getWire]
      if {[$other getName] eq $name || [$other isSpecial] || $wire eq "NULL"} continue
      foreach metal [metal_boxes $wire] {
        if {[lindex $metal 0] eq $layer_name && [overlap [lrange $metal 1 end] [grow $box $spacing]]} {
          set clear 0
          break
        }
      }
      if {!$clear} break
    }
    if {$clear} { return 1 }
    dict set original $name $items
  }
  return 0
}

# Move or keep the trunk segments that the router could not clear
# A segment that cannot move keeps its routed width. Its routed wire was clear of the
# rerouted net's pin access.
set lines {}
if {[file exists $route_report]} {
  set file [open $route_report]
  set lines [split [read $file] \n]
  close $file
}
set blocked {}
set shifted 0
foreach {type sources box} $lines {
  if {![regexp {srcs: (.*)$} $sources -> sources]} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box -> x1 y1 x2 y2 layer_name]} continue
  set corners [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]
  set spacing [expr {[[$tech findLayer $layer_name] getSpacing [[$ndr getLayerRule [$tech findLayer $layer_name]] getWidth] 1000000] + 1}]
  foreach source $sources {
    set name [string map {\\ ""} [regsub {^net:} $source ""]]
    if {![dict exists $trunk_names $name]} continue
    set net [$block findNet $name]
    if {[shift_segment $net $layer_name $corners]} {
      incr shifted
      dict set trunk_boxes $name [write_trunk $net ROUTED]
    } else {
      write_trunk $net ROUTED
      lappend blocked [list $name $layer_name [grow $corners $spacing]]
    }
  }
}
progress "$shifted trunk segments moved off router markers, [llength $blocked] kept: [keep_clashes $blocked] paths kept at their routed width"

set unchecked $output.unchecked
write_db $unchecked
progress "wrote $unchecked"

# Check the input and the result in the same windows
# The windows cover the segments that were widened and the new wires of the rerouted
# nets, since taking a wire away adds no marker. A marker counts as new when the input
# has no marker of the same type, layer, box and sources. Both checks run at once, each
# on half the threads.
proc check_databases {databases windows} {
  global reports script
  set window_file $reports/trunk_widen_windows.txt
  set file [open $window_file w]
  puts $file $windows
  close $file
  set threads [expr {max(1, [ord::thread_count] / [llength $databases])}]
  set command {}
  set index 0
  dict for {name odb} $databases {
    append command "TRUNK_CHECK=$odb TRUNK_WINDOWS=$window_file TRUNK_MARKERS=$reports/trunk_widen_$name.markers\
      openroad -threads $threads -no_init -exit $script > $reports/trunk_widen_check_$name.log 2>&1 &\
      job$index=\$!; "
    incr index
  }
  append command "status=0; "
  for {set i 0} {$i < $index} {incr i} { append command "wait \$job$i || status=1; " }
  append command "exit \$status"
  set failed [catch {exec sh -c $command} message]
  set results {}
  dict for {name odb} $databases {
    foreach line [split [exec sh -c "grep '^trunk_widen:' $reports/trunk_widen_check_$name.log || true"] \n] {
      puts "  $line"
    }
    if {$failed} { continue }
    set file [open $reports/trunk_widen_$name.markers]
    set markers {}
    foreach line [split [read $file] \n] {
      if {$line ne ""} { dict set markers $line 1 }
    }
    close $file
    dict set results $name $markers
  }
  if {$failed} { error "a check of the databases failed, see $reports/trunk_widen_check_*.log: $message" }
  return $results
}
set boxes [lmap box $narrow { grow $box [expr {2 * $dbu}] }]
dict for {name net_boxes} $neighbours {
  lappend boxes {*}[lmap box $net_boxes { grow $box [expr {2 * $dbu}] }]
}
set windows [join_windows [tile_windows $boxes [expr {100 * $dbu}] [expr {3 * $dbu}]] [expr {15000.0 * $dbu * $dbu}]]
progress "checking [llength $windows] windows on the input and the result"
set markers [check_databases [dict create input $rewritten_input output $unchecked] $windows]
set before [dict get $markers input]
set after [dict get $markers output]
set new [dict keys [dict filter $after script {key -} { expr {![dict exists $before $key]} }]]
set gone [dict keys [dict filter $before script {key -} { expr {![dict exists $after $key]} }]]
set file [open $reports/trunk_widen_new_markers.txt w]
puts $file [join $new \n]
close $file
progress "router markers in the windows: [dict size $before] before, [dict size $after] after, [llength $new] new, [llength $gone] gone"
foreach marker [lrange $new 0 19] { puts "trunk_widen: new marker $marker" }
# Try again with the paths at the new markers kept, twice at most
# After the third try the trunk keeps its routed widths, which check-trunk then counts.
if {[llength $new] > 0} {
  set try [expr {[info exists ::env(TRUNK_TRY)] ? $::env(TRUNK_TRY) : 1}]
  set keep_file $reports/trunk_widen_keep.txt
  set file [open $keep_file [expr {$try == 1 ? "w" : "a"}]]
  puts $file [join $new \n]
  close $file
  file delete $unchecked $rewritten_input
  if {$try < 3} {
    progress "try $try left [llength $new] new router markers, trying again with their paths kept"
    set ::env(TRUNK_KEEP) $keep_file
    set ::env(TRUNK_TRY) [expr {$try + 1}]
    exec openroad -threads [ord::thread_count] -no_init -exit $script >@ stdout 2>@ stderr
    exit 0
  }
  file copy -force $input $output
  progress "FAILED: [llength $new] new router markers after $try tries, listed in\
    $reports/trunk_widen_new_markers.txt; wrote the input unchanged to $output"
  exit 0
}
file rename -force $unchecked $output
file delete $rewritten_input
progress "wrote $output"
