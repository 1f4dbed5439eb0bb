# Hand-off views in OpenSTA

set label $::env(LOAD_LABEL)
set kind $::env(LOAD_KIND)
set failures 0

proc fail {message} {
  global failures label
  puts "handoff_load: $label FAIL, $message"
  incr failures
}

proc ns {value} {
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    return "none"
  }
  return [format %.3f $value]
}

# Report the worst slack into and out of the ports
proc report_ports {} {
  global label
  foreach {side delay} {inputs max inputs min outputs max outputs min} {
    if {$side eq "inputs"} {
      set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1]
    }
    set worst ""
    set where ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
    puts "handoff_load: $label ports $side $delay [ns $worst] ns, $where"
    if {[ns $worst] eq "none"} {
      fail "no timed path $side the ports for $delay delay"
    }
  }
}

# Report the worst slack of the design
proc report_worst {} {
  global label
  set setup [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "handoff_load: $label worst setup slack $setup ns, worst hold slack $hold ns"
  if {$setup eq "none" || $hold eq "none"} {
    fail "no timed path for setup or hold"
  }
}

# Read the libraries
foreach library $::env(LOAD_LIBS) {
  read_liberty $library
}

if {$kind eq "flat"} {

  # Link the netlist and read the parasitics
  read_verilog $::env(LOAD_NETLIST)
  if {[catch {link_design acq_chip} message]} {
    puts "handoff_load: $label FAIL, the netlist does not link: $message"
    exit 1
  }
  read_spef $::env(LOAD_SPEF)
  read_sdc $::env(LOAD_SDC)
  set_propagated_clock [all_clocks]

  # Judge the drivers without parasitics
  # Input ports, pad outputs onto the ports and the tree's dummy loads drive nets that
  # carry no routed wire. Any other driver without parasitics is a failure.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set unexplained {}
  set counting 0
  foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
      set counting 1
      continue
    }
    if {[regexp {Found \d+ partially} $line]} {
      set counting 0
      continue
    }
    if {!$counting || [string trim $line] eq ""} continue
    set name [string trim $line]
    if {[get_ports -quiet $name] ne ""} continue
    if {[regexp {^pad_\w+/pad$} $name]} continue
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin ne "" && [$pin net] eq "NULL"} continue

    # Skip a driver whose net has no load, which the extraction leaves out
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction==input"]] == 0
        && [llength [get_ports -quiet -of_objects [$pin net]]] == 0} continue
    lappend unexplained $name
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no count"
    set partial 0
  }
  puts "handoff_load: $label parasitics, $unannotated drivers without parasitics ([llength $unexplained] unexplained), $partial partly annotated"
  if {[llength $unexplained] || $partial} {
    fail "[llength $unexplained] drivers without parasitics that are not ports, pads or unloaded, $partial partly annotated: [lrange $unexplained 0 4]"
  }

  # Report the slack
  report_worst
  report_ports

} else {

  # Check the model's cell against the netlist's ports
  set cell [get_lib_cells -quiet */acq_chip]
  if {[llength $cell] != 1} {
    puts "handoff_load: $label FAIL, the model has no single cell acq_chip"
    exit 1
  }
  set handle [open $::env(LOAD_NETLIST)]
  set header [read $handle 20000]
  close $handle
  set header [string range $header 0 [string first " wire " $header]]
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
  set netlist_pins {}
  set board_ports {}
  set board_lines {}
  foreach {line direction range name} $declarations {
    lappend board_ports $name
    lappend board_lines [string trim $line]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend netlist_pins "$name\[$bit\]"
      }
    } else {
      lappend netlist_pins $name
    }
  }
  set model_pins {}
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    set name [get_name $pin]
    if {$name in {VDD VSS IOVDD IOVSS}} continue
    if {![regexp {\[} $name] && [llength [get_lib_pins -quiet [get_name $cell]/$name\[*\]]]} continue
    lappend model_pins $name
  }
  set missing {}
  foreach pin $netlist_pins {
    if {$pin ni $model_pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $model_pins {
    if {$pin ni $netlist_pins} {
      lappend extra $pin
    }
  }
  puts "handoff_load: $label model cell [get_full_name $cell], [llength $model_pins] signal pins against [llength $netlist_pins] netlist ports"
  if {[llength $missing] || [llength $extra]} {
    fail "pins missing from the model: $missing, pins not in the netlist: $extra"
  }

  # Place the model on a board
  set board [file join $::env(LOAD_WORK) board_$label.v]
  set handle [open $board w]
  puts $handle "module acq_chip_board ([join $board_ports {, }]);"
  foreach line $board_lines {
    puts $handle "  $line"
  }
  puts $handle "  acq_chip u_die ([join [lmap port $board_ports { string cat .$port ($port) }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $board
  if {[catch {link_design acq_chip_board} message]} {
    puts "handoff_load: $label FAIL, the board with the model does not link: $message"
    exit 1
  }
  read_sdc $::env(LOAD_SDC)
  set_propagated_clock [all_clocks]

  # Report the slack through the model
  report_worst
  report_ports
}

if {$failures} {
  puts "handoff_load: $label FAIL"
  exit 1
}
puts "handoff_load: $label PASS"
