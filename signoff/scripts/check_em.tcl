# Supply electromigration

set allowed_pct 60.0
set nets {VDD VSS}
set bin_um 20.0
set shown 5
set failures 0

set status [catch {
  set odb_file $::env(EM_ODB)
  set lef_file $::env(EM_TECH_LEF)
  set runs $::env(EM_RUNS)
  set scale $::env(EM_SCALE)

  if {![string is double -strict $scale] || $scale <= 0} { error "EM_SCALE '$scale' is not a positive number" }
  if {[llength $runs] == 0} { error "no sign-off run folder given in EM_RUNS" }
  foreach path [list $odb_file $lef_file] {
    if {![file exists $path]} { error "$path not found" }
  }

  # Read the LEF current limits
  set limits {}
  set kinds {}
  set layer_name ""
  set lef [open $lef_file]
  while {[gets $lef line] >= 0} {
    set line [regsub {#.*$} $line ""]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer_name $name
    } elseif {$layer_name ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
      set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
      dict set kinds $layer_name $type
    } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;\s*$} $line -> value]} {
      if {![string is double -strict $value]} { error "unreadable DCCURRENTDENSITY for $layer_name in $lef_file" }
      dict set limits $layer_name $value
    } elseif {$layer_name ne "" && [regexp {DCCURRENTDENSITY} $line]} {
      error "DCCURRENTDENSITY of $layer_name is not a single average value: $line"
    }
  }
  close $lef
  if {[dict size $limits] == 0} { error "no DCCURRENTDENSITY found in $lef_file" }
  puts "check_em: limits from $lef_file, in mA per um of width or per cut, judged at $allowed_pct% and currents scaled by $scale"
  dict for {name value} $limits { puts [format "check_em:   %-10s %-8s %6.2f" $name [dict get $kinds $name] $value] }

  puts "check_em: reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($bin_um * $dbu)}]

  # Index supply shapes by layer and bin
  set shapes {}
  set vias {}
  set via_count 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name in $odb_file" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          set entry [list [string tolower [$box getWireShapeType]] $x1 $y1 $x2 $y2]
          for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
              dict lappend shapes "$layer,$bx,$by" $entry
            }
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set cut_layer ""
        set cuts 0
        set metal {}
        lassign [$box getViaXY] vx vy
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            set cut_layer [$layer getName]
            incr cuts
          } else {
            lappend metal [list [$layer getName] [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
              [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
          }
        }
        if {$cuts == 0} { error "via [$via getName] at ($vx $vy) has no cut" }
        set pair "[[$via getBottomLayer] getName],[[$via getTopLayer] getName]"
        set id "$net_name $cut_layer [format %.3f [expr {double($vx) / $dbu}]] [format %.3f [expr {double($vy) / $dbu}]]"
        set entry [list via $x1 $y1 $x2 $y2 $id $cut_layer $cuts]
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
          for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend vias "$pair,$bx,$by" $entry
          }
        }
        foreach piece $metal {
          lassign $piece layer mx1 my1 mx2 my2
          set entry [list "via metal" $mx1 $my1 $mx2 $my2]
          for {set bx [expr {$mx1 / $bin}]} {$bx <= $mx2 / $bin} {incr bx} {
            for {set by [expr {$my1 / $bin}]} {$by <= $my2 / $bin} {incr by} {
              dict lappend shapes "$layer,$bx,$by" $entry
            }
          }
        }
        incr via_count
      }
    }
  }
  puts "check_em: indexed the special wires and $via_count via arrays of $nets"

  # Index cells, whose own metal is the kit's rating
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend cells "$bx,$by" $entry
      }
    }
  }

  # Keep each element's worst current over the runs
  # Wires are judged segment by segment, and the resistors that cross one via array are summed into it.
  set worst {}
  set run_summary {}
  set inside_cells 0
  set unmatched {}
  foreach run $runs {
    set run_current {}
    foreach net_name $nets {
      set csv_file [file join $run ir $net_name.current.csv]
      if {![file exists $csv_file]} { error "$csv_file not found" }
      puts "check_em: reading $csv_file"
      set csv [open $csv_file]
      gets $csv header
      if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        error "unexpected header in $csv_file: $header"
      }
      set rows 0
      while {[gets $csv line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line ,]
        if {[llength $fields] != 7} { error "unreadable line in $csv_file: $line" }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        foreach value [list $x0 $y0 $x1 $y1 $amperes] {
          if {![string is double -strict $value]} { error "unreadable line in $csv_file: $line" }
        }
        incr rows
        set milliamperes [expr {abs($amperes) * 1000.0 * $scale}]
        set px0 [expr {round($x0 * $dbu)}]
        set py0 [expr {round($y0 * $dbu)}]
        set px1 [expr {round($x1 * $dbu)}]
        set py1 [expr {round($y1 * $dbu)}]
        set key ""

        if {$layer0 eq $layer1} {
          # Take the narrowest shape under either end
          set horizontal [expr {$py0 == $py1}]
          set width ""
          set kind ""
          set ends 0
          foreach {px py} [list $px0 $py0 $px1 $py1] {
            set found 0
            set bin_key "$layer0,[expr {$px / $bin}],[expr {$py / $bin}]"
            if {[dict exists $shapes $bin_key]} {
              foreach shape [dict get $shapes $bin_key] {
                lassign $shape shape_kind sx1 sy1 sx2 sy2
                if {$px < $sx1 || $px > $sx2 || $py < $sy1 || $py > $sy2} continue
                set extent [expr {$horizontal ? $sy2 - $sy1 : $sx2 - $sx1}]
                if {$width eq "" || $extent < $width} {
                  set width $extent
                  set kind $shape_kind
                }
                set found 1
              }
            }
            incr ends $found
          }
          if {$ends == 2 && ($px0 == $px1 || $py0 == $py1)} {
            set key "$net_name $layer0 $x0 $y0 $x1 $y1"
            set element [list $layer0 $kind [expr {double($width) / $dbu}] 0 "$net_name $layer0 ($x0 $y0) to ($x1 $y1)"]
          } elseif {$ends == 2} {
            # Judge a slanted resistor of a wide ring or strap by the narrower side of
            # the one shape that holds both of its ends
            set bin_key "$layer0,[expr {$px0 / $bin}],[expr {$py0 / $bin}]"
            foreach shape [dict get $shapes $bin_key] {
              lassign $shape shape_kind sx1 sy1 sx2 sy2
              if {$px0 < $sx1 || $px0 > $sx2 || $py0 < $sy1 || $py0 > $sy2} continue
              if {$px1 < $sx1 || $px1 > $sx2 || $py1 < $sy1 || $py1 > $sy2} continue
              set key "$net_name $layer0 $x0 $y0 $x1 $y1"
              set narrow [expr {min($sx2 - $sx1, $sy2 - $sy1)}]
              set element [list $layer0 $shape_kind [expr {double($narrow) / $dbu}] 0 "$net_name $layer0 ($x0 $y0) to ($x1 $y1)"]
              break
            }
          }
        } else {
          # Find the via array under either node, or under their midpoint where the grid
          # analysis puts the nodes on the two straps' centre lines beside the array
          set pair "$layer0,$layer1"
          set mx [expr {($px0 + $px1) / 2}]
          set my [expr {($py0 + $py1) / 2}]
          foreach {px py} [list $px1 $py1 $px0 $py0 $mx $my] {
            set bin_key "$pair,[expr {$px / $bin}],[expr {$py / $bin}]"
            if {![dict exists $vias $bin_key]} continue
            foreach via [dict get $vias $bin_key] {
              lassign $via via_kind vx1 vy1 vx2 vy2 id cut_layer cuts
              if {$px < $vx1 || $px > $vx2 || $py < $vy1 || $py > $vy2} continue
              set key $id
              set element [list $cut_layer via $cuts $cuts "$id, $cuts cuts"]
              break
            }
            if {$key ne ""} break
          }
        }

        if {$key ne ""} {
          if {![dict exists $run_current $key]} { dict set run_current $key [list 0.0 $element] }
          dict set run_current $key [list [expr {[lindex [dict get $run_current $key] 0] + $milliamperes}] $element]
          continue
        }

        # Accept metal inside cells
        set owned 0
        foreach {px py} [list $px0 $py0 $px1 $py1] {
          set bin_key "[expr {$px / $bin}],[expr {$py / $bin}]"
          if {![dict exists $cells $bin_key]} continue
          foreach cell [dict get $cells $bin_key] {
            lassign $cell name cx1 cy1 cx2 cy2
            if {$px >= $cx1 && $px <= $cx2 && $py >= $cy1 && $py <= $cy2} {
              incr owned
              break
            }
          }
        }
        if {$owned == 2} {
          incr inside_cells
        } else {
          lappend unmatched "$csv_file: $line"
        }
      }
      close $csv
      if {$rows == 0} { error "$csv_file has no rows" }
      puts "check_em:   $rows resistors"
    }

    # Keep the run's own worst element as well
    set run_worst ""
    dict for {key entry} $run_current {
      lassign $entry current element
      if {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $current} {
        dict set worst $key [list $current $element $run]
      }
      lassign $element layer kind size cuts label
      if {![dict exists $limits $layer] || $size <= 0} continue
      set used [expr {100.0 * $current / ([dict get $limits $layer] * $size)}]
      if {$run_worst eq "" || $used > [lindex $run_worst 0]} { set run_worst [list $used $current $layer $kind $label] }
    }
    lappend run_summary $run $run_worst
  }
  puts "check_em: [dict size $worst] elements judged, $inside_cells resistors inside cells left to the kit's own rating"

  # Compare each element with its limit
  set by_layer {}
  dict for {key entry} $worst {
    lassign $entry current element run
    lassign $element layer kind size cuts label
    if {![dict exists $limits $layer]} { error "no DCCURRENTDENSITY for layer $layer in $lef_file" }
    if {$size <= 0} { error "zero width or cut count for $label" }
    set limit [expr {[dict get $limits $layer] * $size}]
    set used [expr {100.0 * $current / $limit}]
    dict lappend by_layer $layer [list $used $current $limit $kind $label $run]
  }

  # Write every element's worst current for the EM record, when asked
  if {[info exists ::env(EM_TABLE)] && $::env(EM_TABLE) ne ""} {
    set table [open $::env(EM_TABLE) w]
    set core [$block getCoreArea]
    puts $table [format "# check_em elements of %s at %s times the power; core area %.3f %.3f %.3f %.3f um" $odb_file $scale \
      [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
      [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
    puts $table "layer\tkind\tsize\tcurrent_mA\tlimit_mA\tused_pct\tlabel\trun"
    dict for {layer entries} $by_layer {
      foreach entry $entries {
        lassign $entry used current limit kind label run
        set size [expr {$limit / [dict get $limits $layer]}]
        puts $table [format "%s\t%s\t%.3f\t%.5f\t%.5f\t%.2f\t%s\t%s" $layer $kind $size $current $limit $used $label $run]
      }
    }
    close $table
    puts "check_em: wrote every element to $::env(EM_TABLE)"
  }

  # Report the worst elements per layer
  set over 0
  foreach layer [lsort [dict keys $by_layer]] {
    set entries [lsort -real -decreasing -index 0 [dict get $by_layer $layer]]
    set layer_over 0
    foreach entry $entries {
      if {[lindex $entry 0] >= $allowed_pct} { incr layer_over }
    }
    incr over $layer_over
    puts [format "check_em: %-10s %6d elements, worst %6.1f%% of the limit, %d at or above %.0f%%" \
      $layer [llength $entries] [lindex $entries 0 0] $layer_over $allowed_pct]
    foreach entry [lrange $entries 0 [expr {$shown - 1}]] {
      lassign $entry used current limit kind label run
      puts [format "check_em:     %6.1f%%  %9.4f mA of %9.4f mA  %-10s %s  (%s)" $used $current $limit $kind $label $run]
    }
  }
  # Report each run's worst element
  if {[llength $runs] > 1} {
    foreach {run entry} $run_summary {
      if {$entry eq ""} continue
      lassign $entry used current layer kind label
      puts [format "check_em: run %-40s worst %5.1f%%  %9.4f mA  %-10s %-10s %s" $run $used $current $layer $kind $label]
    }
  }
  foreach line [lrange $unmatched 0 9] { puts "check_em: no wire, via or cell under $line" }
  if {[llength $unmatched] > 0} {
    puts "check_em: [llength $unmatched] resistors could not be placed on the layout"
    incr failures
  }
  if {$over > 0} { incr failures }
} message]

if {$status == 1} {
  puts "check_em: FAIL, $message"
  exit 1
}
if {$failures > 0} {
  puts "check_em: FAIL, $over elements at or above $allowed_pct% of the LEF limit, [llength $unmatched] resistors unmatched"
  exit 1
}
puts "check_em: PASS, every strap, ring, via array and pad connection of $nets below $allowed_pct% of the LEF limit at $scale times the run's power"
