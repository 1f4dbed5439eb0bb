# Spare cell clusters

set units {regs sequencer spi fft correlator combiner capture bist}
set cluster_cells {
  flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buffer sg13g2_buf_16
  diode0 sg13g2_antennanp diode1 sg13g2_antennanp
  low0 sg13g2_tielo low1 sg13g2_tielo low2 sg13g2_tielo low3 sg13g2_tielo high sg13g2_tiehi
}
set flop_levels {CLK low D low SCE low SCD low RESET_B high}
set tie_fanout_limit 8
set spread_limit 50.0
set branch_fanout_limit 8
set branch_distance_limit 100.0
set pad_name pad_clk_core
set failures 0

set status [catch {
  set odb_file $::env(SPARES_ODB)
  set expected_clusters $::env(SPARE_CLUSTERS)
  set expected_flops $::env(SPARE_FLOPS)
  set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : ""}]

  if {![string is integer -strict $expected_clusters]} { error "SPARE_CLUSTERS '$expected_clusters' is not a count" }
  if {![string is integer -strict $expected_flops]} { error "SPARE_FLOPS '$expected_flops' is not a count" }
  if {![file exists $odb_file]} { error "database $odb_file not found" }
  puts "check_spares: reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Group the spare cells by cluster
  set misses {}
  set clusters {}
  set pattern "^spare_([join $units |])_(\[0-9\]+)_(\[a-z0-9\]+)\$"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp $pattern $name -> unit number cell]} {
      lappend misses "$name: not a spare cell name of a known unit"
      continue
    }
    dict lappend clusters "$unit $number" $inst
  }
  puts "check_spares: [dict size $clusters] spare clusters found, $expected_clusters expected"

  # Trace the core clock tree through buffers, inverters and clock gates
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} { error "no instance $pad_name" }
  set root [[$pad findITerm p2c] getNet]
  if {$root eq "NULL"} { error "$pad_name/p2c is not connected" }
  set visited [dict create [$root getName] 1]
  set queue [list $root]
  set branches {}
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
      set master [$inst getMaster]
      if {[string match clkbuf_leaf_* [$inst getName]]} { incr buffers }
      set output ""
      if {[regexp {^sg13g2_s?lgcp_} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { set output GCLK }
      } else {
        set inputs 0
        set outputs {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "INPUT"} { incr inputs }
          if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
        }
        if {$inputs == 1 && [llength $outputs] == 1} { set output [lindex $outputs 0] }
      }
      if {$output eq ""} continue
      set next [[$inst findITerm $output] getNet]
      if {$next eq "NULL" || [dict exists $visited [$next getName]]} continue
      dict set visited [$next getName] 1
      lappend queue $next
    }
    if {$buffers > 0 && $loads < $branch_fanout_limit} { dict set branches [$net getName] [list $loads $points] }
  }
  puts "check_spares: [dict size $visited] nets in the clock tree from $pad_name, [dict size $branches] branch nets with fewer than $branch_fanout_limit loads"

  # Check each cluster
  set rows {}
  set total_cells 0
  set total_flops 0
  set total_area 0
  foreach key [lsort -dictionary [dict keys $clusters]] {
    lassign $key unit number
    set prefix "spare_${unit}_${number}"
    set members {}
    foreach inst [dict get $clusters $key] {
      dict set members [string range [$inst getName] [string length $prefix]+1 end] $inst
    }
    incr total_cells [dict size $members]

    # Compare the cell mix
    dict for {cell master_name} $cluster_cells {
      if {![dict exists $members $cell]} {
        lappend misses "$prefix: no $cell cell"
      } elseif {[[[dict get $members $cell] getMaster] getName] ne $master_name} {
        lappend misses "$prefix: $cell is [[[dict get $members $cell] getMaster] getName], not $master_name"
      }
    }
    dict for {cell inst} $members {
      if {![dict exists $cluster_cells $cell]} { lappend misses "$prefix: extra cell $cell" }
    }

    # Find the cluster's tie nets and their levels
    set ties {}
    dict for {cell inst} $members {
      set master_name [[$inst getMaster] getName]
      if {$master_name ni {sg13g2_tielo sg13g2_tiehi}} continue
      set level [expr {$master_name eq "sg13g2_tiehi" ? "high" : "low"}]
      set net [[$inst findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] getNet]
      if {$net eq "NULL"} {
        lappend misses "$prefix: tie $cell drives no net"
        continue
      }
      dict set ties [$net getName] $level
      if {[$net getName] ne "${prefix}_${cell}_net"} { puts "check_spares: note $prefix: tie $cell drives [$net getName]" }

      # Count the tie's loads
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
          lappend misses "$prefix: tie $cell drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] outside its cluster"
        }
      }
      if {[llength [$net getBTerms]] > 0} { lappend misses "$prefix: tie $cell drives a port" }
      if {$loads > $tie_fanout_limit} { lappend misses "$prefix: tie $cell drives $loads inputs, limit $tie_fanout_limit" }
    }

    # Check inputs, outputs, placement and dont_touch
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    dict for {cell inst} $members {
      set master [$inst getMaster]
      set is_tie [expr {[$master getName] in {sg13g2_tielo sg13g2_tiehi}}]
      if {[$master getName] eq "sg13g2_sdfrbp_1"} { incr total_flops }
      set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          if {$net eq "NULL" || ![dict exists $ties [$net getName]]} {
            lappend misses "$prefix: $cell/$pin is not on a tie of its cluster"
          } elseif {[$master getName] eq "sg13g2_sdfrbp_1" && [dict exists $flop_levels $pin] \
              && [dict get $ties [$net getName]] ne [dict get $flop_levels $pin]} {
            lappend misses "$prefix: $cell/$pin is tied [dict get $ties [$net getName]], not [dict get $flop_levels $pin]"
          }
        } elseif {!$is_tie && $net ne "NULL"} {
          set loads [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
          }
          if {$loads > 0} {
            lappend misses "$prefix: $cell/$pin drives [$net getName], which has a load"
          }
        }
      }
      if {![$inst isFixed]} { lappend misses "$prefix: $cell is [$inst getPlacementStatus], not fixed" }
      if {![$inst isDoNotTouch]} { lappend misses "$prefix: $cell is not dont_touch" }
      set box [$inst getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }

    # Measure the spread
    set spread [expr {double(max($x_max - $x_min, $y_max - $y_min)) / $dbu}]
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    if {$spread > $spread_limit} { lappend misses [format "%s: cells spread over %.1f um, limit %.0f um" $prefix $spread $spread_limit] }

    # Find the nearest branch net with room
    set nearest ""
    set nearest_loads 0
    set distance 1e12
    dict for {name entry} $branches {
      lassign $entry loads points
      foreach {px py} $points {
        set d [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
        if {$d < $distance} {
          set distance $d
          set nearest $name
          set nearest_loads $loads
        }
      }
    }
    if {$distance > $branch_distance_limit} {
      lappend misses [format "%s: no clock branch net with fewer than %d loads within %.0f um" $prefix $branch_fanout_limit $branch_distance_limit]
    }
    lappend rows [list $unit $number [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict size $members] $spread \
      $nearest $nearest_loads $distance]
  }

  # Check the totals
  if {[dict size $clusters] != $expected_clusters} {
    lappend misses "[dict size $clusters] spare clusters, not $expected_clusters"
  }
  puts "check_spares: $total_flops spare flip-flops (expected $expected_flops)"
  if {$total_flops != $expected_flops} { lappend misses "$total_flops spare flip-flops, not $expected_flops" }

  # Write the table
  set lines [list [format "%-11s %3s %9s %9s %5s %8s  %-40s %5s %9s" unit N "x um" "y um" cells "spread" "nearest branch net" loads "distance"]]
  foreach row $rows {
    lassign $row unit number x y cells spread nearest loads distance
    if {$nearest eq ""} {
      lappend lines [format "%-11s %3d %9.1f %9.1f %5d %8.1f  %-40s %5s %9s" $unit $number $x $y $cells $spread none - -]
    } else {
      lappend lines [format "%-11s %3d %9.1f %9.1f %5d %8.1f  %-40s %5d %9.1f" $unit $number $x $y $cells $spread $nearest $loads $distance]
    }
  }
  lappend lines [format "%d clusters, %d cells, %d spare flip-flops, %.1f um2" [dict size $clusters] $total_cells $total_flops $total_area]
  foreach line $lines { puts "check_spares: $line" }
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "check_spares: table written to $report_file"
  }

  foreach line [lrange $misses 0 19] { puts "check_spares: miss $line" }
  if {[llength $misses] > 20} { puts "check_spares: ... [expr {[llength $misses] - 20}] more" }
  set failures [llength $misses]
} message]

if {$status == 1} {
  puts "check_spares: FAIL, $message"
  exit 1
}
if {$failures > 0} {
  puts "check_spares: FAIL, $failures misses in [dict size $clusters] spare clusters"
  exit 1
}
puts "check_spares: PASS, [dict size $clusters] clusters of $total_cells cells tied, unloaded, fixed and near a clock branch net"
