# Floorplan check

set odb_file $::env(FLOW_ODB)
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read the flow settings
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {ACQ_HALO ACQ_CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} { error "$config_file does not set $name" }
}
set halo [dict get $settings ACQ_HALO]
set channel [dict get $settings ACQ_CHANNEL]

puts "checking $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Collect SRAMs, pads and cells
set macros {}
set pads {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match PAD* $type] && [string match pad_* [$inst getName]]} {
    dict set pads [$inst getName] $inst
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells $inst
  }
}
check [expr {[llength $macros] == 13}] "13 SRAMs in the design ([llength $macros])"
check [expr {[dict size $pads] == 64}] "64 pads in the ring ([dict size $pads])"

# Keep-out boxes, clipped to the core
set margin [expr {round($halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  lappend keepouts [list [expr {max([$core xMin], $x1 - $margin)}] [expr {max([$core yMin], $y1 - $margin)}] \
    [expr {min([$core xMax], $x2 + $margin)}] [expr {min([$core yMax], $y2 + $margin)}]]
}

# Union area of the keep-outs, by vertical strips
proc union_area {boxes} {
  set xs {}
  foreach box $boxes { lappend xs [lindex $box 0] [lindex $box 2] }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x2} { lappend spans [list [lindex $box 1] [lindex $box 3]] }
    }
    set covered 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    set area [expr {$area + double($x2 - $x1) * $covered}]
  }
  return [expr {$area / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
}

# Check the core shape and utilization
set width [um [$core dx]]
set height [um [$core dy]]
check [expr {abs($width - $height) <= 3.78}] [format "core is square (%.2f x %.2f um)" $width $height]
set free [expr {$width * $height - [union_area $keepouts]}]
set utilization [expr {$cell_area / $free}]
check [expr {$utilization <= 0.52}] [format "utilization %.1f%% of the %.0f um2 that SRAMs and halos leave, at most 52%%" \
  [expr {100 * $utilization}] $free]

# Check the keep-outs: blockages, rows and cells
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [box_list [$blockage getBBox]] }
set covered 0
foreach keepout $keepouts {
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    lassign $keepout kx1 ky1 kx2 ky2
    if {$bx1 <= $kx1 && $by1 <= $ky1 && $bx2 >= $kx2 && $by2 >= $ky2} { incr covered; break }
  }
}
check [expr {$covered == [llength $macros]}] "a placement blockage covers each SRAM and its $halo um halo ($covered)"
set rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box_list [$row getBBox]] $keepout]} { incr rows; break }
  }
}
check [expr {$rows == 0}] "no cell row enters a halo ($rows)"
# Global placement may leave cells in a halo, which detailed placement clears, so
# only a legalized database is held to the halos
set legal [expr {[info exists ::env(FLOW_LEGAL)] && $::env(FLOW_LEGAL)}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  set centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {($x1 + $x2) / 2 + 1}] [expr {($y1 + $y2) / 2 + 1}]]
  foreach keepout $keepouts {
    if {[overlaps $centre $keepout]} { incr intruders; break }
  }
}
if {$legal} {
  check [expr {$intruders == 0}] "no cell is placed in a halo ($intruders)"
} else {
  puts "note: $intruders cells lie in halos before legalization"
}

# Find the side of each pad
proc pad_side {inst} {
  global core
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  if {$x2 <= [$core xMin]} { return west }
  if {$x1 >= [$core xMax]} { return east }
  if {$y2 <= [$core yMin]} { return south }
  if {$y1 >= [$core yMax]} { return north }
  return inside
}
set sides {}
dict for {name inst} $pads { dict lappend sides [pad_side $inst] $name }
foreach side {north east south west} {
  set names [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]
  set core_supplies [llength [lsearch -all -regexp $names {^pad_(vdd|vss)_\d+$}]]
  set io_power [llength [lsearch -all -regexp $names {^pad_iovdd_\d+$}]]
  set io_ground [llength [lsearch -all -regexp $names {^pad_iovss_\d+$}]]
  check [expr {[llength $names] == 16 && $core_supplies == 3 && $io_power == 1 && $io_ground == 1}] \
    "$side side has 16 pads with 3 core supply pads, 1 IOVDD and 1 IOVSS ([llength $names], $core_supplies, $io_power, $io_ground)"
}
foreach {pattern side} {
  {^pad_(clk_core|clk_sample|rst_n|fe_i_\d|fe_q_\d|test_mode|scan_en)$} west
  {^pad_(spi_sclk|spi_cs_n|spi_mosi|spi_miso|irq)$} east
} {
  set group [lsearch -all -inline -regexp [dict keys $pads] $pattern]
  set wrong {}
  foreach name $group {
    if {[pad_side [dict get $pads $name]] ne $side} { lappend wrong $name }
  }
  check [expr {[llength $group] > 0 && [llength $wrong] == 0}] "[llength $group] pads on the $side side as specified $wrong"
}

# Find the macro-free gaps of the column against one core edge
proc column_gaps {side} {
  global macros core
  set spans {}
  foreach inst $macros {
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    # place_macro may move an SRAM by up to one track to line up its pins
    if {($side eq "west" && [um [expr {$x1 - [$core xMin]}]] < 1.0) ||
        ($side eq "east" && [um [expr {[$core xMax] - $x2}]] < 1.0)} {
      lappend spans [list $y1 $y2]
    }
  }
  if {[llength $spans] == 0} { return {} }
  set gaps {}
  set bottom [$core yMin]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $bottom} { lappend gaps [list $bottom [lindex $span 0]] }
    set bottom [expr {max($bottom, [lindex $span 1])}]
  }
  if {$bottom < [$core yMax]} { lappend gaps [list $bottom [$core yMax]] }
  return $gaps
}

# Check that the clock, front-end and SPI pads face a gap of their column
foreach {names side} {
  {pad_clk_core pad_clk_sample pad_fe_i_0 pad_fe_i_1 pad_fe_q_0 pad_fe_q_1} west
  {pad_spi_sclk pad_spi_cs_n pad_spi_mosi pad_spi_miso} east
} {
  set gaps [column_gaps $side]
  set far {}
  foreach name $names {
    lassign [box_list [[dict get $pads $name] getBBox]] x1 y1 x2 y2
    set centre [expr {($y1 + $y2) / 2}]
    set distance 1e12
    foreach gap $gaps {
      lassign $gap low high
      set distance [expr {min($distance, $centre < $low ? $low - $centre : ($centre > $high ? $centre - $high : 0))}]
    }
    if {[um $distance] > 250} { lappend far $name }
  }
  check [expr {[llength $gaps] > 0 && [llength $far] == 0}] "$side pads face a gap of the $side column $far"
}

# Check that each SRAM has its pins on a horizontal edge facing a free channel
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MX}}] "$name keeps its supply pins upright ($orient)"
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set bbox [$mterm getBBox]
    lappend pins [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  }
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  set master_height [[$inst getMaster] getHeight]
  set average [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins])}]
  set low_side [expr {$average < $master_height / 2}]
  # MX mirrors the pin edge from the bottom to the top
  set facing_south [expr {$orient eq "R0" ? $low_side : !$low_side}]
  set depth [expr {round($channel * $dbu)}]
  set strip [expr {$facing_south ? [list $x1 [expr {$y1 - $depth}] $x2 $y1] : [list $x1 $y2 $x2 [expr {$y2 + $depth}]]}]
  set blocked [expr {[lindex $strip 1] < [$core yMin] || [lindex $strip 3] > [$core yMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_list [$other getBBox]]]} { set blocked 1 }
  }
  check [expr {!$blocked}] "$name has its pins facing a free $channel um channel to the [expr {$facing_south ? "south" : "north"}]"
}

# Follow the scan chains from their inputs, through any repair buffers
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found [list gate $inst]
      } elseif {$pin eq "c2p" && [string match pad_scan_out_* [$inst getName]]} {
        lappend found [list end $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Count the scan flops, leaving out the spares by name
# Spare flip-flops have their scan inputs tied low and belong to no chain.
set spare_expected [expr {[info exists ::env(SPARE_FLOPS)] && $::env(SPARE_FLOPS) ne "" ? $::env(SPARE_FLOPS) : 0}]
if {![string is digit -strict $spare_expected]} { error "SPARE_FLOPS is '$spare_expected', not a count" }
set scan_flops 0
set spares 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} { incr spares } else { incr scan_flops }
}
check [expr {$spares == $spare_expected}] "$spares spare flops (spare_*) left out of the chains, $spare_expected expected"

# Find whether the chains are stitched
set stitched 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} continue
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set stitched 1; break }
}
if {!$stitched} {
  puts "note: the $scan_flops scan flops are not stitched yet"
} else {
  set chained 0
  set complete 0
  for {set chain 0} {$chain < 15} {incr chain} {
    set net [[[$block findInst pad_scan_in_$chain] findITerm p2c] getNet]
    set length 0
    set last ""
    set ended ""
    while {$net ne "NULL" && $length < 100000} {
      set next [chain_next $net]
      if {[llength $next] != 1} break
      lassign [lindex $next 0] kind inst
      if {$kind eq "end"} { set ended [$inst getName]; break }
      if {$kind eq "flop"} { incr length; set last [$inst getName]; set net [[$inst findITerm Q] getNet] }
      if {$kind eq "gate"} { set net [[$inst findITerm X] getNet] }
    }
    incr chained $length
    set good [expr {$ended eq "pad_scan_out_$chain" && $length > 0 && ![string match *stage1* $last]}]
    if {$good} { incr complete }
    check $good "chain $chain runs from pad_scan_in_$chain through $length flops to $ended, last flop $last"
  }
  check [expr {$complete == 15 && $chained == $scan_flops}] "15 chains hold all $scan_flops scan flops ($chained)"
}

# Check the routing layers and the grid layers
check [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { check 0 "supply net $name exists"; continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
set stray [lsearch -all -inline -regexp [dict keys $layers] {^Metal[234]$}]
check [expr {[llength $stray] == 0 && [dict exists $layers TopMetal1] && [dict exists $layers TopMetal2] && [dict exists $layers Metal5]}] \
  "grid on Metal1 rails, Metal5, TopMetal1 and TopMetal2 only ([dict keys $layers])"
foreach inst $macros {
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5" && [overlaps [box_list $shape] [box_list [$inst getBBox]]]} {
          dict set found $name 1
        }
      }
    }
  }
  check [expr {[dict size $found] == 2}] "[$inst getName] is crossed by Metal5 straps of VDD and VSS"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
