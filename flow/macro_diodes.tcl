# Antenna diodes at the SRAM inputs

# check_antennas sees only the routed wire on a net into an SRAM, while the gate inside
# the SRAM also carries the SRAM's own wire (its LEF's ANTENNAPARTIALMETALAREA). One
# sg13g2_antennanp beside each SRAM input joins the net from the lowest metal on, so
# that no later route to that pin leaves the gate without a diode. Each diode is
# placed on the first row outside the halo, under its pin, and legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "no sg13g2_antennanp master" }
set halo [expr {round($::env(ACQ_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# The four pins of a data bit (A_DIN, A_BIST_DIN, A_BM, A_BIST_BM) lie within a few um,
# closer than four diodes' width, so the diodes of pins in x order take the first four
# rows outside the halo in turn, each under its own pin.
set rows_used 4
set diodes {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  incr macros
  set box [$inst getBBox]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend inputs [list [[$iterm getBBox] xMin] $iterm]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $inputs] {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set row [expr {$index % $rows_used}]
    incr index
    # The pins lie on the SRAM's bottom edge in R0 and its top edge in MX
    if {[$inst getOrient] eq "R0"} {
      if {[$pin yMin] - [$box yMin] > $halo} { error "[$inst getName]/[[$iterm getMTerm] getName] is not on the bottom edge" }
      set y [expr {[$box yMin] - $halo - ($row + 1) * $row_height}]
    } elseif {[$inst getOrient] eq "MX"} {
      if {[$box yMax] - [$pin yMax] > $halo} { error "[$inst getName]/[[$iterm getMTerm] getName] is not on the top edge" }
      set y [expr {[$box yMax] + $halo + $row * $row_height}]
    } else {
      error "[$inst getName] stands in orientation [$inst getOrient], not R0 or MX"
    }
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$diode_master getWidth] / 2}]
    set x [expr {[$core xMin] + $site_width * round(double($x - [$core xMin]) / $site_width)}]
    set name "macro_diode_[llength $diodes]"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $diode $iterm]
  }
}
if {$macros != 13} { error "found $macros SRAMs instead of 13" }
puts "placed [llength $diodes] antenna diodes at the inputs of $macros SRAMs"

global_connect
detailed_placement
check_placement

# Report how far legalization took each diode from its pin
set farthest 0
foreach pair $diodes {
  lassign $pair diode iterm
  set pin [$iterm getBBox]
  set dbox [$diode getBBox]
  set dx [expr {max(0, max([$dbox xMin] - [$pin xMax], [$pin xMin] - [$dbox xMax]))}]
  set dy [expr {max(0, max([$dbox yMin] - [$pin yMax], [$pin yMin] - [$dbox yMax]))}]
  set farthest [expr {max($farthest, $dx + $dy)}]
}
puts [format "farthest diode %.2f um from its SRAM pin, Manhattan" [expr {$farthest / double($dbu)}]]
