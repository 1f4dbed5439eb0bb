# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(ACQ_CHANNEL)
set back $::env(ACQ_BACK)

# Find the 13 SRAMs by master and instance name
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_1P_* $master]} continue
  if {![regexp {u_(buf[01]|work[01]|code|bank[0-7])[./]macro$} [$inst getName] -> role]} {
    error "SRAM [$inst getName] ($master) has no known role"
  }
  dict set srams $role $inst
}
if {[dict size $srams] != 13} {
  error "found [dict size $srams] SRAMs instead of 13: [dict keys $srams]"
}

proc sram_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc sram_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# Place one column from the top edge down
# Each entry is an SRAM with the side that its pins face, or a spacer: channel, back
# (two SRAMs back to back, whose halos overlap) or gap, which takes what is left of the
# column. An SRAM
# facing south keeps R0, one facing north is mirrored about the x axis.
proc place_stack {stack x_left x_right} {
  global srams core_top core_bottom channel back
  set fixed 0.0
  set gaps 0
  foreach entry $stack {
    switch [lindex $entry 0] {
      channel { set fixed [expr {$fixed + $channel}] }
      back { set fixed [expr {$fixed + $back}] }
      gap { incr gaps }
      default { set fixed [expr {$fixed + [sram_height [dict get $srams [lindex $entry 0]]]}] }
    }
  }
  set spare [expr {$core_top - $core_bottom - $fixed}]
  if {$spare < 0 || ($gaps == 0 && $spare > 0.01)} {
    error "stack does not fill the column: $spare um left"
  }
  set gap_height [expr {$gaps ? $spare / $gaps : 0.0}]

  set y $core_top
  foreach entry $stack {
    lassign $entry role facing
    switch $role {
      channel { set y [expr {$y - $channel}] }
      back { set y [expr {$y - $back}] }
      gap { set y [expr {$y - $gap_height}] }
      default {
        set inst [dict get $srams $role]
        set y [expr {$y - [sram_height $inst]}]
        # place_macro moves an SRAM right by up to one track to line up its pins,
        # so an east SRAM starts one track in from the edge
        set x [expr {$x_left eq "" ? $x_right - [sram_width $inst] - 0.48 : $x_left}]
        set orient [expr {$facing eq "north" ? "MX" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        puts "placed $role at ($x, $y) $orient, pins facing $facing"
      }
    }
  }
}

if {$::env(ACQ_ARRANGEMENT) eq "columns"} {
  # Place the west column, north to south
  # The gap between BUF1 and BANK4 carries the front end, the clock trunk and the reset.
  place_stack {
    {buf0 south} channel {buf1 north} gap
    {bank4 south} channel {bank5 north} back {bank6 south} channel {bank7 north}
  } $core_left ""

  # Place the east column, north to south
  # The channel between CODE and BANK0 also carries the SPI nets.
  place_stack {
    {work0 south} channel {work1 north} back {code south} channel gap
    {bank0 north} channel {bank1 north} back {bank2 south} channel {bank3 north}
  } "" $core_right
} elseif {$::env(ACQ_ARRANGEMENT) eq "rows"} {
  # Place rows of three along the north and south edges; each pair of rows faces a
  # shared channel, and BANK1 faces the logic from the south
  proc place_row {roles y orient} {
    global srams core_left
    set x $core_left
    foreach role $roles {
      set inst [dict get $srams $role]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      set x [expr {[[$inst getBBox] xMax] / double([[$inst getBlock] getDbUnitsPerMicron]) + 1.0}]
    }
  }
  set wide [sram_height [dict get $srams bank0]]
  place_row {buf0 buf1 work0} [expr {$core_top - $wide}] R0
  place_row {work1 code bank0} [expr {$core_top - 2 * $wide - $channel}] MX
  place_row {bank5 bank6 bank7} $core_bottom MX
  place_row {bank2 bank3 bank4} [expr {$core_bottom + $wide + $channel}] R0
  set bank1 [dict get $srams bank1]
  set x [expr {($core_left + $core_right - [sram_width $bank1]) / 2}]
  set y [expr {$core_bottom + 2 * $wide + $channel + 2 * $::env(ACQ_HALO)}]
  place_macro -macro_name [$bank1 getName] -location [list $x $y] -orientation MX
} else {
  error "unknown SRAM arrangement $::env(ACQ_ARRANGEMENT)"
}

# Fix the SRAMs
foreach inst [dict values $srams] {
  $inst setPlacementStatus FIRM
}
