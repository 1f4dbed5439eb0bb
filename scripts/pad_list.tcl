# Pad list

set odb_file $::env(PAD_LIST_ODB)
set order_file [expr {[info exists ::env(PAD_LIST_ORDER)] ? $::env(PAD_LIST_ORDER) : "flow/pad.tcl"}]
set rtl_file [expr {[info exists ::env(PAD_LIST_RTL)] ? $::env(PAD_LIST_RTL) : "rtl/acq_chip.sv"}]
set ir_run [expr {[info exists ::env(PAD_LIST_IR)] ? $::env(PAD_LIST_IR) : ""}]
set run_name $::env(PAD_LIST_RUN)
set csv_file $::env(PAD_LIST_CSV)
set doc_file [expr {[info exists ::env(PAD_LIST_DOC)] ? $::env(PAD_LIST_DOC) : ""}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "pad_list: FAIL, $message"
}

proc read_text {path} {
  if {![file readable $path]} {
    puts "pad_list: FAIL, $path not found"
    exit 1
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the pad order of the RTL's ring
set order {}
foreach {match row names} [regexp -all -inline {place_pads\s+-row\s+IO_(\w+)\s*\{([^\}]*)\}} [read_text $order_file]] {
  dict set order [string tolower $row] [regexp -all -inline {\S+} $names]
}
if {[lsort [dict keys $order]] ne {east north south west}} {
  puts "pad_list: FAIL, $order_file does not place four rows of pads"
  exit 1
}
puts "pad_list: pad order from $order_file"

# Read the pad cells and their signals from the RTL
set rtl {}
foreach {match cell name connections} [regexp -all -inline {(sg13g2_IOPad\w+)\s+(pad_\w+)\s*\(([^;]*)\);} [read_text $rtl_file]] {
  set signal ""
  regexp {\.pad\s*\(\s*([^\s\)]+)\s*\)} $connections -> signal
  dict set rtl $name [list $cell $signal]
}
puts "pad_list: [dict size $rtl] pad cells in $rtl_file"

# Read the database
puts "pad_list: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Find each pad cell and its bond pad
set pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} continue
  set name [$inst getName]
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    fail "$name has no bond pad IO_BOND_$name"
    continue
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set margin [expr {$die_width / 8.0}]
  if {$x < $margin} {
    set side west
  } elseif {$x > $die_width - $margin} {
    set side east
  } elseif {$y > $die_height - $margin} {
    set side north
  } else {
    set side south
  }
  set net ""
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    set net [[$pad_pin getNet] getName]
  }
  dict set pads $name [dict create cell [[$inst getMaster] getName] x $x y $y side $side net $net \
    size [expr {([$box xMax] - [$box xMin]) / $dbu}]]
}
puts "pad_list: [dict size $pads] pads in the database"

# Compare the database with the RTL
foreach name [lsort [dict keys $rtl]] {
  lassign [dict get $rtl $name] cell signal
  if {![dict exists $pads $name]} {
    fail "$name of the RTL is not in the database"
    continue
  }
  if {[dict get $pads $name cell] ne $cell} {
    fail "$name is $cell in the RTL and [dict get $pads $name cell] in the database"
  }
  if {$signal ne "" && [dict get $pads $name net] ne $signal} {
    fail "$name connects $signal in the RTL and [dict get $pads $name net] in the database"
  }
}
foreach name [dict keys $pads] {
  if {![dict exists $rtl $name]} {
    fail "$name of the database is not in the RTL"
  }
}

# Compare each side with the pad order
# The order lists the west and east sides bottom to top, the north and south sides left to right.
foreach side {west north east south} {
  set placed {}
  dict for {name pad} $pads {
    if {[dict get $pad side] eq $side} {
      lappend placed [list $name [dict get $pad x] [dict get $pad y]]
    }
  }
  set axis [expr {$side in {west east} ? 2 : 1}]
  set placed [lmap pad [lsort -real -index $axis $placed] { lindex $pad 0 }]
  set wanted [dict get $order $side]
  if {$placed ne $wanted} {
    for {set i 0} {$i < max([llength $placed], [llength $wanted])} {incr i} {
      if {[lindex $placed $i] ne [lindex $wanted $i]} {
        fail "$side position [expr {$i + 1}] holds [lindex $placed $i] in the database and [lindex $wanted $i] in $order_file"
      }
    }
  } else {
    puts "pad_list: $side side, [llength $placed] pads in the order of $order_file"
  }
}

# Count the supply pads
set counts [dict create sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0]
dict for {name pad} $pads {
  if {[dict exists $counts [dict get $pad cell]]} {
    dict incr counts [dict get $pad cell]
  }
}
set core_supply [expr {[dict get $counts sg13g2_IOPadVdd] + [dict get $counts sg13g2_IOPadVss]}]
set io_supply [expr {[dict get $counts sg13g2_IOPadIOVdd] + [dict get $counts sg13g2_IOPadIOVss]}]
if {[dict size $pads] != 64 || $core_supply != 12 || $io_supply != 8} {
  fail "[dict size $pads] pads with $core_supply core and $io_supply I/O supply pads, against 64, 12 and 8"
}

# Take the current of each core supply pad from the sign-off IR run
# The current files give each grid resistor, not each source. A source's current is taken
# as the sum over the resistors that leave the grid nodes inside its box on its layer.
# Some current also reaches the pads through the pad ring's rails, whose nodes the file
# does not tie to one source, so the sources of a net must carry at least 90% of the
# net's power over the supply voltage. The VSS log gives 0 V, so VDD's voltage serves both.
set currents {}
set supply_volts 0.0
if {$ir_run ne ""} {
  foreach net {VDD VSS} {
    set script [read_text $ir_run/ir/$net.tcl]
    if {![regexp -line {^set ::so::sources (.*)$} $script -> sources_text]} {
      puts "pad_list: FAIL, $ir_run/ir/$net.tcl names no sources"
      exit 1
    }
    set reader [interp create -safe]
    set sources [$reader eval [list subst $sources_text]]
    interp delete $reader
    set log [read_text $ir_run/ir/$net.log]
    if {![regexp {Total power\s*:\s*(\S+) W} $log -> watts] || ![regexp {Supply voltage\s*:\s*(\S+) V} $log -> volts]} {
      puts "pad_list: FAIL, $ir_run/ir/$net.log gives no total power and supply voltage"
      exit 1
    }
    if {$volts > 0} {
      set supply_volts $volts
    }
    if {$supply_volts <= 0} {
      puts "pad_list: FAIL, no supply voltage in $ir_run/ir/$net.log"
      exit 1
    }
    set boxes {}
    foreach source $sources {
      lassign $source layer box
      lappend boxes [list $layer {*}[lmap value $box { expr {$value / $dbu} }]]
    }
    set sums [lrepeat [llength $boxes] 0.0]
    set handle [open $ir_run/ir/$net.current.csv]
    gets $handle header
    set lines 0
    while {[gets $handle line] >= 0} {
      incr lines
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
      if {![string match Top* $layer0] && ![string match Top* $layer1]} continue
      set index 0
      foreach box $boxes {
        lassign $box layer xmin ymin xmax ymax
        set in0 [expr {$layer0 eq $layer && $x0 >= $xmin && $x0 <= $xmax && $y0 >= $ymin && $y0 <= $ymax}]
        set in1 [expr {$layer1 eq $layer && $x1 >= $xmin && $x1 <= $xmax && $y1 >= $ymin && $y1 <= $ymax}]
        if {$in0 != $in1} {
          lset sums $index [expr {[lindex $sums $index] + abs($amperes)}]
        }
        incr index
      }
    }
    close $handle
    set total [expr {$watts / $supply_volts}]
    set found [tcl::mathop::+ {*}$sums]
    puts [format "pad_list: %s, %d resistors, the sources carry %.2f mA of the %.2f mA that %s W at %s V draws (%.1f%%)" \
      $net $lines [expr {$found * 1e3}] [expr {$total * 1e3}] $watts $supply_volts [expr {100.0 * $found / $total}]]
    if {$found < 0.9 * $total || $found > 1.01 * $total} {
      fail "the $net sources carry [format %.2f [expr {$found * 1e3}]] mA against the net's [format %.2f [expr {$total * 1e3}]] mA"
    }

    # Give each source to the nearest pad of its net, and add up a pad's sources
    set cell [expr {$net eq "VDD" ? "sg13g2_IOPadVdd" : "sg13g2_IOPadVss"}]
    foreach box $boxes amperes $sums {
      lassign $box layer xmin ymin xmax ymax
      set best ""
      set best_distance 1e9
      dict for {name pad} $pads {
        if {[dict get $pad cell] ne $cell} continue
        set distance [expr {hypot([dict get $pad x] - ($xmin + $xmax) / 2.0, [dict get $pad y] - ($ymin + $ymax) / 2.0)}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      # The north and south pads feed split straps, one source on each piece
      if {![dict exists $currents $best]} { dict set currents $best 0.0 }
      dict set currents $best [expr {[dict get $currents $best] + $amperes * 1e3}]
    }
  }
}

# Describe each signal
proc describe {signal} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $signal -> way chain]} {
    set clock [expr {$chain == 13 ? "clk_sample" : ($chain == 14 ? "spi_sclk" : "clk_core")}]
    return "scan chain $chain [expr {$way eq "in" ? "input" : "output"}] on $clock"
  }
  if {[regexp {^fe_(i|q)\[(\d)\]$} $signal -> part bit]} {
    return "front-end [string toupper $part] [expr {$bit ? "sign" : "magnitude"}]"
  }
  return [dict get {
    clk_core "core clock 106 MHz"
    clk_sample "sample clock 2.048 MHz from the front end"
    rst_n "chip reset active low"
    spi_sclk "SPI clock up to 25 MHz"
    spi_cs_n "SPI chip select active low"
    spi_mosi "SPI data in"
    spi_miso "SPI data out"
    irq "interrupt active high"
    test_mode "scan test mode (0 in operation)"
    scan_en "scan shift enable (0 in operation)"
    VDD "core supply 1.2 V"
    VSS "core ground"
    IOVDD "I/O supply 3.3 V"
    IOVSS "I/O ground"
  } $signal]
}

# Number the pads clockwise from the south end of the west side
set ring {}
foreach side {west north east south} axis {2 1 2 1} direction {-increasing -increasing -decreasing -decreasing} {
  set placed {}
  dict for {name pad} $pads {
    if {[dict get $pad side] eq $side} {
      lappend placed [list $name [dict get $pad x] [dict get $pad y]]
    }
  }
  foreach pad [lsort -real $direction -index $axis $placed] {
    lappend ring [lindex $pad 0]
  }
}

# Write the rows
set rows [list "number,side,x_um,y_um,instance,cell,signal,direction,drive_ma,domain,function,feed_point,current_ma"]
set number 0
foreach name $ring {
  incr number
  set pad [dict get $pads $name]
  set cell [dict get $pad cell]
  set drive ""
  set feed no
  set current ""
  switch -glob $cell {
    sg13g2_IOPadIn { set signal [dict get $pad net]; set direction in; set domain I/O }
    sg13g2_IOPadOut* { set signal [dict get $pad net]; set direction out; set domain I/O }
    sg13g2_IOPadTriOut* { set signal [dict get $pad net]; set direction tristate; set domain I/O }
    sg13g2_IOPadVdd { set signal VDD; set direction supply; set domain core; set feed yes }
    sg13g2_IOPadVss { set signal VSS; set direction ground; set domain core; set feed yes }
    sg13g2_IOPadIOVdd { set signal IOVDD; set direction supply; set domain I/O; set feed yes }
    sg13g2_IOPadIOVss { set signal IOVSS; set direction ground; set domain I/O; set feed yes }
    default { fail "$name is a $cell, which the pad list does not know"; continue }
  }
  regexp {(\d+)mA$} $cell -> drive
  if {$domain eq "core" && $ir_run ne ""} {
    if {![dict exists $currents $name]} {
      fail "no sign-off source lies nearest $name"
    } else {
      set current [format %.2f [dict get $currents $name]]
    }
  }
  lappend rows [join [list $number [dict get $pad side] [format %.1f [dict get $pad x]] [format %.1f [dict get $pad y]] \
    $name $cell $signal $direction $drive $domain [describe $signal] $feed $current] ,]
}

# Compare the table of the integration notes
# The notes carry the rows below their "Pad list" csv-table, indented by three spaces.
if {$doc_file ne ""} {
  set documented {}
  set inside 0
  foreach line [split [read_text $doc_file] \n] {
    if {[regexp {^\.\. csv-table:: Pad list} $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^   [^: ]} $line]} {
      lappend documented [string range $line 3 end]
    } elseif {[llength $documented] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  if {$documented ne $rows} {
    set index 0
    foreach documented_row $documented row $rows {
      if {$documented_row ne $row} {
        fail "$doc_file row $index is '$documented_row', the pad list gives '$row'"
        break
      }
      incr index
    }
  } else {
    puts "pad_list: $doc_file carries the same [expr {[llength $rows] - 1}] rows"
  }
}

if {[llength $failures]} {
  puts "pad_list: FAIL, [llength $failures] disagreements, $csv_file not written"
  exit 1
}

set source "run $run_name, $odb_file"
if {$ir_run ne ""} {
  append source ", currents derived from the combine-pass IR run in $ir_run"
}
set handle [open $csv_file w]
puts $handle "# Generated by scripts/pad_list.tcl from $source; do not edit"
puts $handle [join $rows \n]
close $handle
puts "pad_list: PASS, wrote $csv_file with $number pads, $core_supply core and $io_supply I/O supply pads as feed points"
