# Routing of the touched nets with every other wire held

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output $::env(TRIAL_OUTPUT)

# Read the kit's views and the patched DEF
# Routing a database read from .odb with special nets made this way crashes the router,
# so this session starts from the DEF.
read_lef $kit/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $kit/lef/$lef.lef
}
# The SRAMs' run-time LEF copies of flow.mk, whose input gate areas leave room for the
# SRAMs' own wiring in check_antennas
foreach lef {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef build/flow/views/$lef.lef
}
read_def $output/revision_patched.def
set block [ord::get_db_block]
set file [open $output/touched_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# Make every other routed net special, with its shapes as special wires
# The router then sees them as fixed shapes and moves neither them nor the clock trunks.
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "revision trial: $held nets held as special wires, $shapes shapes"

# Route the touched nets
source flow/fastroute.tcl
source flow/route_layers.tcl
global_route -verbose
detailed_route -output_drc $output/revision_route_drc.rpt -verbose 1

# Stop on any marker that the router left
set report [open $output/revision_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} { error "revision trial: the router left $markers violations, see $output/revision_route_drc.rpt" }

# Check the new wires
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { error "revision trial: $name has no wire after routing" }
  check_antennas -net $name
}
write_def $output/revision_routed.def
puts "revision trial: routed DEF written to $output/revision_routed.def"
