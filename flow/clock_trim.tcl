# Trim the core clock's skew on the extracted wires
# The requirements hold clk_core's insertion delay under 3.5 ns and its skew under 0.6 ns
# over all flip-flops and SRAM clock pins. In run closure-2 the routed tree reached its
# registers from 2.565 to 3.421 ns at the slow corner: the leaf buffers that the clock
# step added for far registers came up to 0.69 ns late, and some leaves of the dout and
# capture gates 0.15 ns early, while 94% of the sinks lay between 2.7 and 3.0 ns.
#
# The target is the densest window of trim_width over the sinks' late arrivals at the
# slow corner. A driver whose sinks come early gets sg13g2_buf_2 delay cells ahead of
# it, as many as keep its latest sink inside the window. A late sink first loses a
# balancing delay cell on its path, where every sink behind that cell stays inside the
# window; a leaf buffer that is still late and takes its input with over 0.3 ns of slew
# gets a sg13g2_buf_16 beside its feed to drive the long wire; one with a sharp input is
# fed up to three buffers higher on its branch, from the first net there with room
# under the kit's fanout limit of 8 that keeps every sink behind the leaf inside the
# window. An SRAM whose read path misses is then clocked earlier by a balancing cell
# only as far as the window allows, and the registers that take its A_DOUT later by
# delay cells within it.
#
# Cells are removed here, ahead of the incremental global route, which cannot follow a
# removed buffer on a routed net (GRT-0703); the joined net loses its wires and is
# routed again with the nets that the ECO touches. Cells are added and pins moved by
# trim_apply, once that route has started.

set trim_clock clk_core
set trim_width 0.45
set trim_margin 0.02
# A sg13g2_buf_2 with one load at the slow corner: the balancing cells of run closure-2
# took 0.10 to 0.16 ns each.
set trim_stage 0.11
# A feed buffer (sg13g2_buf_16) that drives up to eight leaf buffers a few hundred um
# away, estimated
set trim_feed_stage 0.12
set trim_balance {clock_delay* clock_leaf_delay* clock_trim[0-9]*}
# A feed driver of an earlier pass may be taken out again where its sinks stay late: in
# run closure-3's first pass it made one far register 0.13 ns later.
set trim_removable [concat $trim_balance clock_trim_drive*]

proc trim_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {[llength $pin] != 1} { error "clock trim: pin $name not found" }
  return $pin
}

# Estimate again and read the extraction again after cells are taken out
# An insert_buffer after a removal stopped with EST-0104 (inconsistent parasitics state).
set trim_dirty 0
proc trim_refresh {} {
  if {!$::trim_dirty} return
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_corner_spef $::env(ECO_OUTPUT)/$::env(ECO_PASS)_before.spef $corner $corner
  }
  set ::trim_dirty 0
}
# Cells are added and pins moved once the incremental global route has started, as the
# ECO's other buffers are: a buffer added to a routed net ahead of it stopped the repair
# with GRT-0703. Each edit is kept by name until trim_apply.
set trim_later {}
proc trim_insert {cell pins name location} {
  lappend ::trim_later [list insert $cell $pins $name $location]
}
proc trim_move {pin net} {
  lappend ::trim_later [list move $pin $net]
}
# Pins move last, and the parasitics are estimated and read again after them: a pin moved
# by disconnect_pin and connect_pin leaves its nets' parasitics invalid, and the next
# insert_buffer stopped with EST-0104 (run closure-3, third pass).
proc trim_apply {} {
  set done 0
  set moved 0
  set left {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach kind {insert feed move} {
    foreach edit $::trim_later {
      if {[lindex $edit 0] ne $kind} continue
      if {$kind eq "insert"} {
        lassign $edit kind cell pins name location
        set objects [lmap pin $pins { trim_pin $pin }]
        insert_buffer -buffer_cell $cell -load_pins $objects -buffer_name $name -net_name ${name}_net -location $location
      } elseif {$kind eq "feed"} {
        # A feed buffer on a higher net of the tree, at the centre of the leaves that move to it
        lassign $edit kind name parent
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other $::trim_later {
          if {[lindex $other 0] ne "move" || [lindex $other 2] ne "${name}_net"} continue
          lassign [[[sta::sta_to_db_pin [trim_pin [lindex $other 1]]] getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        if {$count == 0} { error "clock trim: feed buffer $name has no leaves" }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect [$block findNet $parent]
        [$inst findITerm X] connect $net
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        puts [format "clock trim: feed buffer %s on %s at (%.1f, %.1f) um for %d leaves" $name $parent \
          [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}] $count]
        set ::trim_dirty 1
      } else {
        lassign $edit kind pin net
        set object [trim_pin $pin]
        set old [[sta::sta_to_db_pin $object] getNet]
        lappend left [$old getName]
        disconnect_pin [$old getName] $object
        connect_pin $net $object
        incr moved
      }
      incr done
    }
  }
  if {$moved} {
    set ::trim_dirty 1
    trim_refresh
  }
  # A buffer whose every leaf moved away drives nothing now: run closure-3's last pass
  # left five, which check-clock found without parasitics. remove_buffers merges the
  # two nets' global routes and stopped with GRT-0703 here, so the cell and its empty
  # net are deleted from the database.
  set removed 0
  foreach name [lsort -unique $left] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    set buffer [[$driver getInst] getName]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    puts "clock trim: removed $buffer, which drives no load after the moves"
    incr removed
  }
  if {$removed} {
    set ::trim_dirty 1
    trim_refresh
  }
  puts "clock trim: made $done edits of the trim"
}

proc trim_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "clock trim: no arrival at [get_full_name $pin]" }
  return $arrival
}

# The sinks of a clock: register clock pins and the SRAM inputs that it clocks, by their
# names in the database (the timer's names escape a bus bit's brackets)
proc trim_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [trim_arrival $pin]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [trim_pin $name]
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $clock} { dict set sinks $name [trim_arrival $pin] }
      }
    }
  }
  return $sinks
}

# The clock input of a tree cell
proc trim_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# The sinks behind a cell's output, by name
proc trim_behind {inst sinks} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $sinks $name]} {
        lappend found $name
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf_|inv_|dlygate|s?lgcp_)} $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc trim_range {names sinks} {
  set low 1e9
  set high -1e9
  foreach name $names {
    set arrival [dict get $sinks $name]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc trim_shift {names delta} {
  foreach name $names { dict set ::trim_sinks $name [expr {[dict get $::trim_sinks $name] + $delta}] }
}

# Put delay cells ahead of a tree cell's clock input, beside it
proc trim_delay {inst input stages behind} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set stage 0} {$stage < $stages} {incr stage} {
    trim_insert sg13g2_buf_2 [list "[$inst getName]/[[$input getMTerm] getName]"] clock_trim \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  trim_shift $behind [expr {$stages * $::trim_stage}]
}

set block [ord::get_db_block]

# Remove clock buffers that drive nothing
# The clock step's far-register leaves took every load off one leaf buffer of the capture
# tree in run closure-2 (clkbuf_4_4__f_u_core.capture_clk), which stayed on its feed net.
set dead 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} continue
  if {[[$input getNet] getSigType] ne "CLOCK"} continue
  set net [$output getNet]
  # The tree builder's dummy loads (clkload*) have no output net and stay
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  puts "clock trim: removed [$inst getName], which drives no load"
  set feed [$input getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {[$feed getWire] ne "NULL"} { odb::dbWire_destroy [$feed getWire] }
  incr dead
  set trim_dirty 1
}
puts "clock trim: removed $dead clock buffers without loads"
trim_refresh

set trim_sinks [trim_sinks $trim_clock]
if {[dict size $trim_sinks] == 0} { error "clock trim: $trim_clock reaches no sink" }

# The densest window
set sorted [lsort -real [dict values $trim_sinks]]
set count [llength $sorted]
set best 0
set window_low [lindex $sorted 0]
set last 0
for {set first 0} {$first < $count} {incr first} {
  while {$last < $count && [lindex $sorted $last] <= [lindex $sorted $first] + $trim_width} { incr last }
  if {$last - $first > $best} {
    set best [expr {$last - $first}]
    set window_low [lindex $sorted $first]
  }
}
set window_high [expr {$window_low + $trim_width}]
puts [format "clock trim: %d sinks of %s from %.3f to %.3f ns, %d of them in the window %.3f to %.3f ns" \
  $count $trim_clock [lindex $sorted 0] [lindex $sorted end] $best $window_low $window_high]

# Delay the drivers of early sinks
set early {}
dict for {name arrival} $trim_sinks {
  if {$arrival >= $window_low} continue
  set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  dict set early [[$driver getInst] getName] 1
}
set delayed 0
set left_early {}
foreach name [dict keys $early] {
  set inst [$block findInst $name]
  set input [trim_input $inst]
  set behind [trim_behind $inst $trim_sinks]
  lassign [trim_range $behind $trim_sinks] low high
  set need [expr {int(ceil(($window_low + $trim_margin - $low) / $trim_stage))}]
  set room [expr {int(floor(($window_high - $trim_margin - $high) / $trim_stage))}]
  set stages [expr {min($need, $room)}]
  if {$input eq "NULL" || $stages <= 0} {
    lappend left_early [format "%s (%.3f to %.3f ns)" $name $low $high]
    continue
  }
  trim_delay $inst $input $stages $behind
  puts [format "clock trim: %d delay cells ahead of %s, %d sinks from %.3f to %.3f ns" $stages $name [llength $behind] $low $high]
  incr delayed $stages
}

# Take balancing cells out of late paths, then feed late leaves higher up
set removed 0
set refed 0
set driven 0
set driven_leaves {}
set undriven {}
set trim_moved {}
set trim_feeds {}
set trim_feed_count 0
set left_late {}
set late [lsort -real -decreasing -index 1 [lmap {name arrival} $trim_sinks { list $name $arrival }]]
foreach entry $late {
  lassign $entry name arrival
  if {$arrival <= $window_high} break
  # A sink that an edit above it has already brought into the window is done
  if {[dict get $trim_sinks $name] <= $window_high} continue
  set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  set tried {}
  while {[dict get $trim_sinks $name] > $window_high - $trim_margin} {
    # The nearest balancing cell above the sink whose removal keeps its sinks in the window
    set net [$iterm getNet]
    set done 0
    for {set depth 0} {$depth < 40 && !$done} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set input [trim_input $cell]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set cell_name [$cell getName]
      set balance 0
      foreach pattern $trim_removable { if {[string match $pattern $cell_name]} { set balance 1 } }
      if {$balance && ![dict exists $tried $cell_name]} {
        dict set tried $cell_name 1
        set delay [expr {[trim_arrival [trim_pin $cell_name/X]] - [trim_arrival [trim_pin $cell_name/A]]}]
        set behind [trim_behind $cell $trim_sinks]
        lassign [trim_range $behind $trim_sinks] low high
        if {$low - $delay < $window_low + $trim_margin} break
        # A load of the cell finds the joined net once the cell is gone
        set load NULL
        foreach other [$net getITerms] { if {[$other isInputSignal]} { set load $other; break } }
        if {$load eq "NULL"} break
        if {[string match clock_trim_drive* $cell_name]} {
          dict set undriven [[[[$iterm getNet] getFirstOutput] getInst] getName] 1
        }
        remove_buffers $cell_name
        set trim_dirty 1
        set joined [$load getNet]
        if {[$joined getWire] ne "NULL"} { odb::dbWire_destroy [$joined getWire] }
        trim_shift $behind [expr {-$delay}]
        puts [format "clock trim: removed %s (%.3f ns) above %d sinks, now %.3f to %.3f ns" $cell_name $delay \
          [llength $behind] [expr {$low - $delay}] [expr {$high - $delay}]]
        incr removed
        set done 1
        break
      }
      set net [$input getNet]
    }
    if {$done} continue

    # Drive a slow leaf's long feed wire from a strong buffer beside the feed
    # The far-register leaves of run closure-2 sat 450 to 1,000 um from the buffer that fed
    # them, and took their input with up to 0.72 ns of slew.
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set leaf_input [trim_input $leaf]
    if {[dict exists $driven_leaves [$leaf getName]]} break
    if {$leaf_input ne "NULL" && ![dict exists $undriven [$leaf getName]]} {
      set leaf_pin_name "[$leaf getName]/[[$leaf_input getMTerm] getName]"
      set slew [get_property [trim_pin $leaf_pin_name] slew_max]
      set feed_iterm [[$leaf_input getNet] getFirstOutput]
      if {$slew > 0.3 && $feed_iterm ne "NULL"
          && ![string match clock_trim_drive* [[$feed_iterm getInst] getName]]} {
        set box [[$feed_iterm getInst] getBBox]
        trim_insert sg13g2_buf_16 [list $leaf_pin_name] clock_trim_drive \
          [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        puts [format "clock trim: drive the feed of %s (%.3f ns of slew) from a buffer beside %s" [$leaf getName] \
          $slew [[$feed_iterm getInst] getName]]
        incr driven
        # Its gain shows only once the new net is extracted, in the next pass, and the
        # other sinks of the leaf wait for it
        dict set driven_leaves [$leaf getName] 1
        break
      }
    }

    # Feed the sink's leaf buffer from a net up to three buffers higher on its branch
    # Of the nets up there with room under the fanout limit whose gain keeps every sink
    # behind the leaf above the window's start, the first that brings them inside the
    # window takes the leaf's input, else the one that gains most. The gain is the
    # arrival at the leaf's input less that at the new net's driver; the longer wire
    # to the new net shows in the next pass. A net keeps its last free place for a
    # feed buffer of its own, which takes up to eight leaves: in the fourth-pass trial on
    # run closure-3, six of BANK2's dout leaves filled the gate's drive net two levels
    # up, and the other five, with 20 registers 0.09 to 0.12 ns past the window, had
    # nowhere to go.
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set leaf_input [trim_input $leaf]
    if {$leaf_input eq "NULL" || [dict exists $tried "feed:[$leaf getName]"]} break
    dict set tried "feed:[$leaf getName]" 1
    set leaf_pin_name "[$leaf getName]/[[$leaf_input getMTerm] getName]"
    set arrival [trim_arrival [trim_pin $leaf_pin_name]]
    set behind [trim_behind $leaf $trim_sinks]
    lassign [trim_range $behind $trim_sinks] low high
    set net [$leaf_input getNet]
    set candidates {}
    for {set level 1} {$level <= 3} {incr level} {
      if {[$net getFirstOutput] eq "NULL"} break
      set above [[$net getFirstOutput] getInst]
      set above_input [trim_input $above]
      if {![regexp {^sg13g2_buf_} [[$above getMaster] getName]] || $above_input eq "NULL"} break
      set net [$above_input getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      # Count the leaves and feed buffers that this pass has already put on the net
      set loads [expr {[dict exists $trim_moved [$net getName]] ? [dict get $trim_moved [$net getName]] : 0}]
      foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
      set gain [expr {$arrival - [trim_arrival [trim_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]}]
      if {$gain <= 0} continue
      # A leaf is hung on the net itself while two places stay free, then on a feed
      # buffer that this pass hangs on the net, which costs a stage of its own
      set feed_gain [expr {$gain - $trim_feed_stage}]
      if {$loads < 7 && $low - $gain >= $window_low + $trim_margin} {
        lappend candidates [list [$net getName] $gain $level direct]
      } elseif {[dict exists $trim_feeds [$net getName]]} {
        lassign [dict get $trim_feeds [$net getName]] feed_net feed_count
        if {$feed_count < 8 && $feed_gain > 0 && $low - $feed_gain >= $window_low + $trim_margin} {
          lappend candidates [list $feed_net $feed_gain $level join]
        }
      } elseif {$loads < 8 && $feed_gain > 0 && $low - $feed_gain >= $window_low + $trim_margin} {
        lappend candidates [list [$net getName] $feed_gain $level feed]
      }
    }
    # The first that brings the sinks inside the window, else the one that gains most
    set chosen ""
    foreach candidate $candidates {
      if {$high - [lindex $candidate 1] <= $window_high - $trim_margin} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq "" && [llength $candidates]} { set chosen [lindex [lsort -real -decreasing -index 1 $candidates] 0] }
    if {$chosen eq ""} break
    lassign $chosen chosen gain level kind
    if {$kind eq "feed"} {
      # A sg13g2_buf_16 on the net, placed at the centre of its leaves by trim_apply
      set feed_name "clock_trim_feed_$::env(ECO_PASS)_[incr trim_feed_count]"
      lappend trim_later [list feed $feed_name $chosen]
      dict incr trim_moved $chosen
      dict set trim_feeds $chosen [list ${feed_name}_net 0]
      puts [format "clock trim: hang feed buffer %s on %s" $feed_name $chosen]
      set chosen ${feed_name}_net
      set kind join
    }
    if {$kind eq "join"} {
      dict for {parent entry} $trim_feeds {
        if {[lindex $entry 0] eq $chosen} { dict set trim_feeds $parent [list $chosen [expr {[lindex $entry 1] + 1}]] }
      }
    } else {
      dict incr trim_moved $chosen
    }
    trim_move $leaf_pin_name $chosen
    dict set driven_leaves [$leaf getName] 1
    trim_shift $behind [expr {-$gain}]
    puts [format "clock trim: feed %s from %s, %d levels up (%.3f ns), %d sinks now %.3f to %.3f ns" [$leaf getName] \
      $chosen $level $gain [llength $behind] [expr {$low - $gain}] [expr {$high - $gain}]]
    incr refed
  }
  if {[dict get $trim_sinks $name] > $window_high} {
    lappend left_late [format "%s %.3f ns" $name [dict get $trim_sinks $name]]
  }
}
puts "clock trim: $delayed delay cells added ahead of [expr {[dict size $early] - [llength $left_early]}] drivers, $removed balancing cells removed, $refed leaves fed higher, $driven long leaf feeds driven"
foreach line $left_early { puts "clock trim: early sinks left at $line" }
foreach line $left_late { puts "clock trim: late sink left at $line" }

# Give registers with slow clock edges a leaf buffer of their own
# Sign-off holds clock pins to 150 ps of slew at the typical corner; in run closure-2 one
# capture register 440 um from its leaf took 524 ps. A register whose clock pin sees
# more than 0.25 ns at the slow corner gets a sg13g2_buf_8 beside it, shared by the
# slow registers of its net within 60 um.
set sharpened 0
set slow_pins [dict create]
dict for {name arrival} $trim_sinks {
  set inst [$block findInst [file dirname $name]]
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set pin [trim_pin $name]
  if {[get_property $pin slew_max] <= 0.25} continue
  set net [[$inst findITerm [file tail $name]] getNet]
  dict lappend slow_pins [$net getName] [list $name {*}[$inst getLocation]]
}
dict for {net_name entries} $slow_pins {
  while {[llength $entries]} {
    lassign [lindex $entries 0] first x0 y0
    set group {}
    set rest {}
    foreach entry $entries {
      lassign $entry name x y
      if {abs($x - $x0) + abs($y - $y0) <= 60 * $dbu} { lappend group $entry } else { lappend rest $entry }
    }
    set entries $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $group {
      lassign $entry name x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    trim_insert sg13g2_buf_8 [lmap entry $group { lindex $entry 0 }] clock_trim_leaf \
      [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    puts [format "clock trim: a leaf buffer beside %d registers of %s with slow clock edges, first %s" $count $net_name [lindex $group 0 0]]
    incr sharpened
  }
}
puts "clock trim: $sharpened leaf buffers for slow clock edges"

# Clock an SRAM earlier where its read path misses, as far as the window allows
# A balancing cell taken out of an SRAM's clock branch launches A_DOUT about 0.1 ns
# earlier, while the paths into the macro, which keep several nanoseconds, lose as much.
proc pin_slack {pattern} {
  set worst 1e9
  foreach pin [get_pins -quiet $pattern] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}
set advanced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set macro [$inst getName]
  for {set round 0} {$round < 8} {incr round} {
    set read [pin_slack "$macro/A_DOUT*"]
    if {$read >= 0.05} break
    set inputs 1e9
    foreach pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN A_BIST_*} {
      set inputs [expr {min($inputs, [pin_slack "$macro/$pattern"])}]
    }
    if {$inputs < 0.3} break
    set clock_pin [$inst findITerm A_CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set name [$cell getName]
    set balance 0
    foreach pattern $trim_balance { if {[string match $pattern $name]} { set balance 1 } }
    if {!$balance} break
    set delay [expr {[trim_arrival [trim_pin $name/X]] - [trim_arrival [trim_pin $name/A]]}]
    set behind [trim_behind $cell $trim_sinks]
    lassign [trim_range $behind $trim_sinks] low high
    if {$low - $delay < $window_low + $trim_margin} {
      puts [format "clock trim: %s read slack %.3f ns, its clock stays at %.3f ns inside the window" $macro $read $low]
      break
    }
    remove_buffers $name
    set trim_dirty 1
    set clock_net [$clock_pin getNet]
    if {[$clock_net getWire] ne "NULL"} { odb::dbWire_destroy [$clock_net getWire] }
    trim_shift $behind [expr {-$delay}]
    puts [format "clock trim: advanced the clock of %s by removing %s: read slack %.3f ns, input slack %.3f ns, clock %.3f ns" \
      $macro $name $read $inputs [expr {$low - $delay}]]
    incr advanced
  }
}
puts "clock trim: removed $advanced balancing cells from SRAM clock branches"

# Clock the dout registers of an SRAM later where its read path still misses
# Each leaf that clocks a register behind a missing A_DOUT pin gets up to three buf_2
# delay cells ahead of it, while its sinks stay inside the window and the paths that
# start at its registers keep the stage's delay and the margin as slack.
set retarded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set macro [$inst getName]
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [trim_pin "$macro/[[$iterm getMTerm] getName]"] slack_max]
    if {![string is double -strict $slack] || $slack >= 0.05} continue
    # The registers behind the pin, through the buffers that the ECO put on its net
    set loads [[$iterm getNet] getITerms]
    for {set index 0} {$index < [llength $loads]} {incr index} {
      set load [lindex $loads $index]
      if {![$load isInputSignal]} continue
      set register [$load getInst]
      if {[regexp {^sg13g2_buf_} [[$register getMaster] getName]]} {
        set output [$register findITerm X]
        if {[$output getNet] ne "NULL"} { lappend loads {*}[[$output getNet] getITerms] }
        continue
      }
      set clock [$register findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} continue
      set leaf_name [[[[$clock getNet] getFirstOutput] getInst] getName]
      if {![dict exists $leaves $leaf_name] || [dict get $leaves $leaf_name] > $slack} { dict set leaves $leaf_name $slack }
    }
  }
  dict for {leaf_name read} $leaves {
    set leaf [$block findInst $leaf_name]
    set input [trim_input $leaf]
    if {$input eq "NULL"} continue
    set behind [trim_behind $leaf $trim_sinks]
    lassign [trim_range $behind $trim_sinks] low high
    # The worst setup slack of the paths that leave the leaf's registers
    set launch 1e9
    foreach name $behind {
      set register [file dirname $name]
      set cell [get_cells -quiet $register]
      if {[llength $cell] != 1} { set cell [get_cells -quiet [string map {[ \\[ ] \\]} $register]] }
      if {[llength $cell] != 1} { error "clock trim: register $register not found" }
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set launch [expr {min($launch, $slack)}] }
      }
    }
    set stages 0
    while {$stages < 3 && $read + $stages * $trim_stage < 0.05
           && $high + ($stages + 1) * $trim_stage <= $window_high - $trim_margin
           && $launch - ($stages + 1) * $trim_stage >= $::env(SETUP_SLACK_MARGIN)} {
      incr stages
    }
    if {$stages == 0} {
      puts [format "clock trim: %s read slack %.3f ns, its dout leaf %s stays (sinks to %.3f ns, launch slack %.3f ns)" \
        $macro $read $leaf_name $high $launch]
      continue
    }
    trim_delay $leaf $input $stages $behind
    puts [format "clock trim: %d delay cells ahead of %s, the dout leaf of %s (read slack %.3f ns, launch slack %.3f ns)" \
      $stages $leaf_name $macro $read $launch]
    incr retarded $stages
  }
}
puts "clock trim: $retarded delay cells ahead of SRAM dout leaves"
set sorted [lsort -real [dict values $trim_sinks]]
puts [format "clock trim: estimated sinks from %.3f to %.3f ns after the trim" [lindex $sorted 0] [lindex $sorted end]]

# Take the wires off every routed net whose pins changed
# The incremental global route cannot follow a removed buffer on a routed net
# (GRT-0703); these nets are routed again with the rest.
puts "clock trim: took the wires off [unwire_changed $block $before] nets whose pins changed"
# and off the nets that trim_apply will change
set unwired 0
foreach edit $trim_later {
  if {[lindex $edit 0] eq "feed"} {
    set net [$block findNet [lindex $edit 2]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
    continue
  }
  set pins [lindex $edit 2]
  if {[lindex $edit 0] eq "move"} { set pins [list [lindex $edit 1]] }
  set nets {}
  foreach pin $pins { lappend nets [[sta::sta_to_db_pin [trim_pin $pin]] getNet] }
  if {[lindex $edit 0] eq "move"} { lappend nets [$block findNet [lindex $edit 2]] }
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
puts "clock trim: took the wires off $unwired nets that the trim will change"
