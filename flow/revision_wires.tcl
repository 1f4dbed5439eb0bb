# Spliced wiring into the patched database

set output $::env(TRIAL_OUTPUT)

puts "revision trial: reading $output/revision_patched.odb"
read_db $output/revision_patched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set file [open $output/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# Collect the touched nets' entries from the NETS section of the spliced DEF
set entries [dict create]
set file [open $output/revision_spliced.def]
set inside 0
set name ""
while {[gets $file line] >= 0} {
  if {[string match "NETS *" $line]} {
    set inside 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$inside && $name eq "" && [string match "- *" [string trimleft $line]]} {
    set candidate [lindex [string trim $line] 1]
    if {[lsearch -exact $touched $candidate] >= 0} {
      set name $candidate
      dict set entries $name ""
    }
  }
  if {$name ne ""} {
    dict append entries $name " [string trim $line]"
    if {[string match "*;" [string trimright $line]]} { set name "" }
  }
}
close $file

# Encode each entry's paths, vias and patches as the net's wire
# Only plain paths occur on these nets: a taper, mask, virtual path or rule stops the script.
proc encode_wire {net text} {
  set tokens [regexp -all -inline {\S+} [string range $text [string first " + " $text] end]]
  set routed [lsearch -exact $tokens ROUTED]
  if {$routed < 1 || [lindex $tokens [expr {$routed - 1}]] ne "+"} { error "revision trial: [$net getName] has no routing in the DEF" }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index [expr {$routed + 1}]
  set paths 0
  set last_x ""
  set last_y ""
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq ";" || $token eq "+"} break
    if {$token eq "NEW" || $index == $routed + 1} {
      if {$token eq "NEW"} { incr index }
      set layer [$::tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL"} { error "revision trial: unknown layer [lindex $tokens $index]" }
      $encoder newPath $layer ROUTED
      incr paths
      incr index
      continue
    }
    if {$token eq "("} {
      set values {}
      incr index
      while {[lindex $tokens $index] ne ")"} {
        lappend values [lindex $tokens $index]
        incr index
      }
      incr index
      lassign $values x y extension
      if {$x eq "*"} { set x $last_x }
      if {$y eq "*"} { set y $last_y }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set last_x $x
      set last_y $y
      continue
    }
    if {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
      continue
    }
    if {$token in {TAPER TAPERRULE STYLE MASK VIRTUAL}} { error "revision trial: $token in the wiring of [$net getName]" }
    set via [$::tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$::block findVia $token]
      if {$via eq "NULL"} { error "revision trial: unknown via $token" }
      $encoder addVia $via
    }
    incr index
  }
  $encoder end
  return $paths
}
foreach name $touched {
  if {![dict exists $entries $name]} { error "revision trial: $name not in the spliced DEF" }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { error "revision trial: $name still has a wire" }
  set paths [encode_wire $net [dict get $entries $name]]
  puts "revision trial: $name wired from the spliced DEF, $paths paths"
}

# Check the new wires for antenna ratios
foreach name $touched {
  check_antennas -net $name
}

write_db $output/6_1_fill.odb
write_def $output/revision_trial.def
puts "revision trial: $output/6_1_fill.odb written"
