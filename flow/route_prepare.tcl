# Before global routing

# Join the north and south supply pads to the core ring
source flow/pad_straps.tcl

# Keep one pin for each signal port, the bond pad
# The pad ring leaves a second pin on the I/O cell's pad edge, and the router's pin
# access stops on a port with two pins (DRT-0302).
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] < 2} continue
  set largest ""
  set largest_area -1
  foreach pin $pins {
    set box [$pin getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$area > $largest_area} {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin $pins {
    if {$pin ne $largest} {
      odb::dbBPin_destroy $pin
      incr removed
    }
  }
}
puts "removed $removed second port pins"

source flow/route_layers.tcl
