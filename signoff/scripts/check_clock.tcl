# Core clock insertion delay and skew

set clock_name clk_core
set insertion_limit 3.5
set skew_limit 0.6
set failures 0

# Tell a spare flip-flop by its instance name
proc spare_pin {pin} {
  set name [get_full_name $pin]
  return [string match spare_* [string range $name 0 [string last / $name]-1]]
}

set status [catch {
  set odb_file $::env(CLOCK_ODB)
  set spef_file $::env(CLOCK_SPEF)
  set sdc_file $::env(CLOCK_SDC)
  set liberty_files $::env(CLOCK_LIBS)
  set spare_expected [expr {[info exists ::env(SPARE_FLOPS)] && $::env(SPARE_FLOPS) ne "" ? $::env(SPARE_FLOPS) : 0}]
  if {![string is digit -strict $spare_expected]} { error "SPARE_FLOPS is '$spare_expected', not a count" }

  foreach path [concat [list $odb_file $spef_file $sdc_file] $liberty_files] {
    if {![file exists $path]} { error "$path not found" }
  }

  # Load the slow corner and parasitics
  foreach path $liberty_files {
    puts "check_clock: reading $path"
    read_liberty $path
  }
  puts "check_clock: reading $odb_file"
  read_db $odb_file
  puts "check_clock: reading $spef_file"
  read_spef $spef_file
  puts "check_clock: reading $sdc_file"
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {[llength [get_clocks -quiet $clock_name]] != 1} { error "the SDC defines no clock $clock_name" }
  set period [get_property [get_clocks $clock_name] period]

  # Check clock net parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    # A dummy load drives no net, which the tool returns as NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_property $pin clocks]] > 0} { lappend bare $name }
  }
  if {[llength $bare] > 0} {
    puts "check_clock: [llength $bare] clock nets have no parasitics, first [lindex $bare 0]"
    incr failures
  }

  # Collect flip-flop and SRAM clock pins
  set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
  set flops [llength $sinks]
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    incr macros
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_name} { lappend sinks $pin }
      }
    }
  }
  set macro_pins [expr {[llength $sinks] - $flops}]
  puts "check_clock: $flops flip-flop clock pins and $macro_pins clock pins of $macros SRAMs on $clock_name"
  if {$flops == 0} { error "no flip-flop is clocked by $clock_name" }
  if {$macros > 0 && $macro_pins == 0} { error "no SRAM clock pin is reached by $clock_name" }

  # Leave out the spare flip-flops
  # Their clocks are tied low, so they are left out by name and their number is held to SPARE_FLOPS.
  set spares 0
  foreach cell [all_registers -cells -edge_triggered] {
    if {[string match spare_* [get_name $cell]]} { incr spares }
  }
  puts "check_clock: $spares spare flip-flops (spare_*) left out, $spare_expected expected"
  if {$spares != $spare_expected} {
    puts "check_clock: found $spares spare flip-flops, SPARE_FLOPS gives $spare_expected"
    incr failures
  }

  # Find unclocked flip-flops
  set clocked 0
  set clocked_spares 0
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
      if {[spare_pin $pin]} { incr clocked_spares } else { incr clocked }
    }
  }
  set registers 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![spare_pin $pin]} { incr registers }
  }
  if {$clocked_spares > 0} {
    puts "check_clock: $clocked_spares spare flip-flops are reached by a clock"
    incr failures
  }
  if {$clocked < $registers} {
    puts "check_clock: [expr {$registers - $clocked}] flip-flops have no clock"
    incr failures
  }

  # Count inverters back to the pad
  set polarity {}
  set sink_polarity {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set sink_net [$net getName]
    set walked {}
    set inversions 0
    while {![dict exists $polarity [$net getName]]} {
      lappend walked [$net getName] $inversions
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" && [llength [$net getBTerms]] > 0} {
        dict set polarity [$net getName] 0
        break
      }
      if {$driver eq ""} { error "clock net [$net getName] has no driver" }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_IOPad* $master]} {
        dict set polarity [$net getName] 0
        break
      } elseif {[string match sg13g2_inv_* $master]} {
        set input [$cell findITerm A]
        incr inversions
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        set input [$cell findITerm A]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set input [$cell findITerm CLK]
      } else {
        error "the clock of $name passes through [$cell getName] ($master)"
      }
      set net [$input getNet]
      if {$net eq "NULL"} { error "the clock of $name is open at [$cell getName]" }
    }
    set base [dict get $polarity [$net getName]]
    foreach {walked_net before} $walked {
      dict set polarity $walked_net [expr {($base + $inversions - $before) % 2}]
    }
    dict set sink_polarity $name [dict get $polarity $sink_net]
  }

  # Take late and early arrivals
  # A sink behind an odd number of inverters rises on the falling edge, half a period later.
  sta::redirect_string_begin
  report_tns
  sta::redirect_string_end
  set late {}
  set early {}
  set inverted 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set rise [get_property $pin arrival_max_rise]
    set rise_early [get_property $pin arrival_min_rise]
    if {![string is double -strict $rise] || ![string is double -strict $rise_early]} {
      error "no arrival at $name"
    }
    set offset 0.0
    if {[dict get $sink_polarity $name]} {
      set offset [expr {$period / 2.0}]
      incr inverted
    }
    lappend late [list [expr {$rise - $offset}] $name]
    lappend early [list [expr {$rise_early - $offset}] $name]
  }
  if {$inverted > 0} { puts "check_clock: $inverted sinks are clocked on the falling edge" }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]

  # Report insertion delay and skew
  # Skew is taken within the late and within the early analysis, and the wider of the two is judged.
  lassign [lindex $late end] insertion latest
  lassign [lindex $late 0] first_late earliest
  lassign [lindex $early end] last_early
  lassign [lindex $early 0] first_early
  set late_skew [expr {$insertion - $first_late}]
  set early_skew [expr {$last_early - $first_early}]
  set skew [expr {max($late_skew, $early_skew)}]
  puts [format "check_clock: insertion delay %.3f ns at %s, limit %.1f ns" $insertion $latest $insertion_limit]
  puts [format "check_clock: earliest late arrival %.3f ns at %s" $first_late $earliest]
  puts [format "check_clock: skew %.3f ns late, %.3f ns early, limit %.1f ns" $late_skew $early_skew $skew_limit]
  puts [format "check_clock: latest late against earliest early arrival %.3f ns (not judged)" [expr {$insertion - $first_early}]]
  puts "check_clock: latest sinks"
  foreach entry [lrange [lreverse $late] 0 4] { puts [format "check_clock:   %.3f ns %s" {*}$entry] }
  puts "check_clock: earliest sinks"
  foreach entry [lrange $late 0 4] { puts [format "check_clock:   %.3f ns %s" {*}$entry] }
  set flop_late {}
  foreach entry $late {
    if {[llength [get_cells -quiet -of_objects [get_pins [lindex $entry 1]] -filter "is_memory"]] == 0} { lappend flop_late $entry }
  }
  puts [format "check_clock: late arrivals at flip-flops alone span %.3f to %.3f ns (not judged)" \
    [lindex $flop_late 0 0] [lindex $flop_late end 0]]
  if {$insertion >= $insertion_limit} { incr failures }
  if {$skew >= $skew_limit} { incr failures }
} message]

if {$status == 1} {
  puts "check_clock: FAIL, $message"
  exit 1
}
if {$failures > 0} {
  puts [format "check_clock: FAIL, insertion %.3f ns, skew %.3f ns" $insertion $skew]
  exit 1
}
puts [format "check_clock: PASS, insertion %.3f ns and skew %.3f ns over %d sinks" $insertion $skew [llength $sinks]]
