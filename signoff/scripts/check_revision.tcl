# REVISION read from tie cells

set tie_prefix u_core.u_regs.u_revision
set tie_cells {tie_high_0 sg13g2_tiehi tie_high_1 sg13g2_tiehi tie_low_0 sg13g2_tielo tie_low_1 sg13g2_tielo}
set register_pattern {^u_core\.u_regs\.read_data\\?\[([0-9]+)\\?\]}
set bits 16
set depth_limit 12
set tie_fanout_limit 8
set failures 0

set status [catch {
  set odb_file $::env(REVISION_ODB)
  set expected_text $::env(REVISION_VALUE)

  if {![string is integer -strict $expected_text]} { error "REVISION_VALUE '$expected_text' is not a number" }
  set expected [expr {$expected_text & 0xffff}]
  if {![file exists $odb_file]} { error "database $odb_file not found" }
  puts "check_revision: reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]

  # Find the revision ties
  set misses {}
  set ties {}
  dict for {cell master_name} $tie_cells {
    set inst [$block findInst $tie_prefix.$cell]
    if {$inst eq "NULL"} {
      lappend misses "no instance $tie_prefix.$cell"
      continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend misses "$tie_prefix.$cell is [[$inst getMaster] getName], not $master_name"
      continue
    }
    dict set ties [$inst getName] [expr {$master_name eq "sg13g2_tiehi" ? 1 : 0}]
    set net [[$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
    }
    puts "check_revision: $tie_prefix.$cell fanout $loads"
    if {$loads > $tie_fanout_limit} { lappend misses "$tie_prefix.$cell drives $loads inputs, limit $tie_fanout_limit" }
  }
  puts "check_revision: [dict size $ties] of [dict size $tie_cells] revision ties found"

  # Find the read-data registers
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp $register_pattern [$inst getName] -> bit] && $bit < $bits} { dict set registers $bit $inst }
  }
  puts "check_revision: [dict size $registers] of $bits read-data registers found"

  # Trace each bit's D cone back to the ties
  # A path through an odd number of inverting cells reads the tie inverted: the bit's value is
  # the tie's level, inverted once for each inverting cell on the path.
  set value 0
  set traced 0
  for {set bit 0} {$bit < $bits} {incr bit} {
    if {![dict exists $registers $bit]} {
      lappend misses "bit $bit: no read-data register"
      continue
    }
    set register [dict get $registers $bit]
    set start [[$register findITerm D] getNet]
    if {$start eq "NULL"} {
      lappend misses "bit $bit: [$register getName]/D is not connected"
      continue
    }
    set reached {}
    set cells 0
    set seen [dict create [$start getName] 1]
    set queue [list [list $start 0 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net depth inversions
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[dict exists $ties [$inst getName]]} {
        dict set reached [$inst getName] $inversions
        continue
      }
      if {[$master getType] ne "CORE" || $depth >= $depth_limit} continue
      set sequential 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {GATE GATE_N}} { set sequential 1 }
      }
      if {$sequential} continue
      incr cells
      set inverting [regexp {^sg13g2_(inv|nand|nor|xnor|mux2i|[ao][0-9]+b?oi|[ao][0-9]+b?ai)_} [$master getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [$iterm getNet]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue [list $next [expr {$depth + 1}] [expr {$inversions + $inverting}]]
      }
    }
    incr traced $cells

    # Judge the bit
    if {[dict size $reached] == 0} {
      puts "check_revision: bit $bit: no revision tie in $cells cells of the D cone"
      lappend misses "bit $bit reaches no revision tie"
      continue
    }
    if {[dict size $reached] > 1} {
      puts "check_revision: bit $bit: [join [dict keys $reached] {, }]"
      lappend misses "bit $bit reaches [dict size $reached] revision ties"
      continue
    }
    lassign $reached tie inversions
    set level [expr {[dict get $ties $tie] ^ ($inversions % 2)}]
    puts "check_revision: bit $bit: [string range $tie [string length $tie_prefix]+1 end], $inversions inverting cells, reads $level"
    set value [expr {$value | ($level << $bit)}]
  }
  puts "check_revision: $traced cells traced in the D cones"
  puts [format "check_revision: REVISION reads 0x%04X from the ties, 0x%04X expected" $value $expected]
  if {$value != $expected} { lappend misses [format "REVISION 0x%04X, not 0x%04X" $value $expected] }

  foreach line [lrange $misses 0 19] { puts "check_revision: miss $line" }
  if {[llength $misses] > 20} { puts "check_revision: ... [expr {[llength $misses] - 20}] more" }
  set failures [llength $misses]
} message]

if {$status == 1} {
  puts "check_revision: FAIL, $message"
  exit 1
}
if {$failures > 0} {
  puts "check_revision: FAIL, $failures misses in the REVISION trace"
  exit 1
}
puts [format "check_revision: PASS, all %d REVISION bits read from revision ties, value 0x%04X" $bits $value]
