# MOSI placement region

# Keep the registers that sample MOSI, and the logic between them and the pad, in the
# channel between CODE and BANK0, beside the east pads. MOSI changes 16 ns after the
# falling edge and is sampled on the next rising edge, so the pad and the path to the
# first register get about 1.6 ns at the slow corner, and the central column is about
# 1000 um away. The rest of the SPI unit runs on whole SCLK periods and stays free.
# The global placer diverges on a fence this small (GPL-0304), so the cells are moved
# into it after global placement, and the detailed placer keeps them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(ACQ_HALO) * $dbu)}]
set width [expr {round($::env(ACQ_MOSI_REGION) * $dbu)}]

# Find the free rows between the halos of BANK0 and CODE
set bank0 [$block findInst u_core.u_bank0.macro]
set code [$block findInst u_core.u_code.macro]
if {$bank0 eq "NULL" || $code eq "NULL"} { error "BANK0 or CODE not found" }
set low [expr {[[$bank0 getBBox] yMax] + $halo}]
set high [expr {[[$code getBBox] yMin] - $halo}]
set left [expr {[$core xMax] - $width}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] < $left} continue
  lappend rows [$box yMin]
}
if {[llength $rows] == 0} { error "no free row between BANK0 and CODE" }
set rows [lsort -integer $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Follow MOSI from its pad through the logic to the first registers
proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 1 }
  return [regexp {^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)} [$master getName]]
}
set pad [$block findInst pad_spi_mosi]
if {$pad eq "NULL"} { error "pad_spi_mosi not found" }
set members [dict create]
set registers 0
set nets [list [[$pad findITerm p2c] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $members [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    dict set members [$inst getName] $inst
    if {[sequential $inst]} {
      incr registers
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  if {[dict size $members] > 100} { error "MOSI reaches more than 100 cells before its registers" }
}
if {$registers == 0} { error "MOSI reaches no register" }

# Fence them at the east end of those rows, beside the pad
set region [odb::dbRegion_create $block mosi]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left [lindex $rows 0] [$core xMax] [expr {[lindex $rows end] + $row_height}]
set group [odb::dbGroup_create $region mosi]
set x [expr {[$core xMax] - round(20.0 * $dbu)}]
set y [lindex $rows [expr {[llength $rows] / 2}]]
foreach inst [dict values $members] {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  $group addInst $inst
}
puts [format "fenced %d MOSI registers and %d cells before them in x %.2f to %.2f, y %.2f to %.2f um" \
  $registers [expr {[dict size $members] - $registers}] [expr {$left / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[lindex $rows 0] / double($dbu)}] \
  [expr {([lindex $rows end] + $row_height) / double($dbu)}]]
