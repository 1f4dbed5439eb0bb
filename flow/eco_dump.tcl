# Connections of a database, one pin per line

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

# Write the ports, then each cell's connected pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
set count 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "cell\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $out "pin\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
  incr count
}
close $out
puts "eco dump: $count cells of [$block getName] written to $::env(DUMP_FILE)"
