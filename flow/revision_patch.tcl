# REVISION rewiring on the release database

set value $::env(REVISION_VALUE)
set output $::env(TRIAL_OUTPUT)
set tie_prefix u_core.u_regs.u_revision
file mkdir $output

puts "revision trial: reading $::env(TRIAL_START)"
read_db $::env(TRIAL_START)
set block [ord::get_db_block]

# Read the value that the ties give and find the pins to move
# Bit i is read through eco_revision_mux_i, whose A1 input sits on a tie net of index i mod 2.
set old_value 0
set moves {}
for {set bit 0} {$bit < 16} {incr bit} {
  set mux [$block findInst eco_revision_mux_$bit]
  if {$mux eq "NULL"} { error "revision trial: no cell eco_revision_mux_$bit" }
  set pin [$mux findITerm A1]
  set net [$pin getNet]
  if {$net eq "NULL" || ![regexp "^[string map {. \\.} $tie_prefix]\\.(high|low)_(\[01\])\$" [$net getName] -> level index]} {
    error "revision trial: eco_revision_mux_$bit/A1 is not on a revision tie net"
  }
  if {$index != $bit % 2} { error "revision trial: eco_revision_mux_$bit/A1 is on [$net getName], index [expr {$bit % 2}] expected" }
  if {$level eq "high"} { set old_value [expr {$old_value | (1 << $bit)}] }
  set target_name $tie_prefix.[expr {($value >> $bit) & 1 ? "high" : "low"}]_$index
  if {$target_name ne [$net getName]} {
    set target [$block findNet $target_name]
    if {$target eq "NULL"} { error "revision trial: no net $target_name" }
    lappend moves $mux $net $target
  }
}
puts [format "revision trial: REVISION reads 0x%04X, 0x%04X wanted, %d pins to move" $old_value $value [expr {[llength $moves] / 3}]]
if {![llength $moves]} { error "revision trial: nothing to change" }

# Move each A1 pin to its new tie net
# The database refuses a new connection on a dont_touch cell or net (ODB-0369), so the
# flags are cleared for the edit and set again after it.
set touched {}
foreach {mux old new} $moves {
  set flags [list [$mux isDoNotTouch] [$old isDoNotTouch] [$new isDoNotTouch]]
  $mux setDoNotTouch 0
  $old setDoNotTouch 0
  $new setDoNotTouch 0
  set pin [$mux findITerm A1]
  $pin disconnect
  $pin connect $new
  $mux setDoNotTouch [lindex $flags 0]
  $old setDoNotTouch [lindex $flags 1]
  $new setDoNotTouch [lindex $flags 2]
  puts "revision trial: [$mux getName]/A1 moved from [$old getName] to [$new getName] (dont_touch cell, old net, new net: [join $flags {, }])"
  foreach net [list $old $new] {
    if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
  }
}

# Check the tie fanout limit of 8
foreach net $touched {
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts "revision trial: [$net getName] drives $loads inputs"
  if {$loads > 8} { error "revision trial: [$net getName] drives $loads inputs, limit 8" }
}

# Remove the touched nets' wires, which no longer match their pins
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend names [$net getName]
}
set file [open $output/touched_nets.txt w]
puts $file [join $names \n]
close $file

write_db $output/revision_patched.odb
write_def $output/revision_patched.def
puts "revision trial: patched database and DEF written to $output, nets to route: [join $names { }]"
