# Open nets of a routed database: every routed net's wires and pins must be one piece
# Fails when a net is open. Run by the ECO target on its final database.

source flow/net_opens.tcl
read_db $::env(OPENS_ODB)
set block [ord::get_db_block]
set nets [routed_nets $block]
set open [net_opens $nets]
foreach item [lrange $open 0 49] { puts "open: [lindex $item 1]" }
puts "check_opens: [llength $open] of [llength $nets] routed nets open in $::env(OPENS_ODB)"
if {[llength $open]} { exit 1 }
