# Flat mode constraints

set mode_sdc $::env(HANDOFF_SDC_IN)
set output $::env(HANDOFF_SDC_OUT)
set keep_driver [expr {![info exists ::env(HANDOFF_NO_DRIVER)] || $::env(HANDOFF_NO_DRIVER) eq "0"}]
set dropped 0

# Copy a constraint file with its sourced files in place
proc inline {path} {
  if {![file readable $path]} {
    puts "handoff_sdc: FAIL, $path not found"
    exit 1
  }
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set text ""
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included]} {
      append text "# $included\n" [inline $included]
      continue
    }
    if {!$::keep_driver && [regexp {^\s*set_driving_cell\s} $line]} {
      incr ::dropped
      continue
    }
    append text $line \n
  }
  return $text
}

# A mode may list more files, each read after the one before
set text ""
foreach path $mode_sdc {
  if {$text ne ""} { append text "# $path\n" }
  append text [inline $path]
}

# Write the copy
if {$keep_driver} {
  set title "# Constraints of [file rootname [file tail [lindex $mode_sdc 0]]] as signed off, [join $mode_sdc { and }] with [expr {[llength $mode_sdc] == 1 ? "its" : "their"}] sourced files in place, written by flow/handoff_sdc.tcl"
} else {
  set title "# Constraints for the timing models, [join $mode_sdc { and }] with [expr {[llength $mode_sdc] == 1 ? "its" : "their"}] sourced files in place and set_driving_cell removed, written by flow/handoff_sdc.tcl"
}
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle $title
puts -nonewline $handle $text
close $handle

# The models need the driver gone, because write_timing_model adds its delay to every arc.
if {!$keep_driver && $dropped == 0} {
  puts "handoff_sdc: FAIL, no set_driving_cell found in $mode_sdc"
  exit 1
}
puts "handoff_sdc: wrote $output from $mode_sdc, $dropped set_driving_cell lines removed"
