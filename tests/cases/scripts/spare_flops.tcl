# Spare flip-flops in a final database

# Copy the database with two spare flip-flops tied inactive by their own tie cells
read_db $::env(SPARE_TEST_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the masters and the supplies
foreach name {sg13g2_sdfrbp_1 sg13g2_tielo sg13g2_tiehi} {
  if {[$db findMaster $name] eq "NULL"} { error "no master $name" }
}
set supplies {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no supply net $name" }
  dict set supplies $name $net
}
foreach name {spare_test_1_tie_low spare_test_1_tie_high spare_test_1_flop0 spare_test_1_flop1} {
  if {[$block findInst $name] ne "NULL"} { error "$name is already in the database" }
}

# Connect a new cell to the supplies
proc connect_supplies {inst} {
  global supplies
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} { $iterm connect [dict get $supplies VDD] }
    if {$type eq "GROUND"} { $iterm connect [dict get $supplies VSS] }
  }
}

# Create the tie cells
set low [odb::dbNet_create $block spare_test_1_low]
set high [odb::dbNet_create $block spare_test_1_high]
set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_test_1_tie_low]
[$tie_low findITerm L_LO] connect $low
connect_supplies $tie_low
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_test_1_tie_high]
[$tie_high findITerm L_HI] connect $high
connect_supplies $tie_high

# Create the flip-flops with clock, data and scan inputs low and reset high
foreach index {0 1} {
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] spare_test_1_flop$index]
  foreach pin {CLK D SCE SCD} { [$flop findITerm $pin] connect $low }
  [$flop findITerm RESET_B] connect $high
  connect_supplies $flop
  puts "spare_flops: added [$flop getName], unplaced, outputs open"
}

write_db $::env(SPARE_TEST_OUTPUT)
puts "spare_flops: wrote $::env(SPARE_TEST_OUTPUT)"
