# Global routing adjustments

# Reserve more of Metal2 for pin access, so that detailed routing of the crowded lower
# layers converges sooner; the placer keeps the flat 0.3 of fastroute.tcl. Metal3 keeps
# 0.3, because at 0.5 the channel between BANK0 and BANK1 overflowed horizontally and
# the router dropped the trunk rule on clock nets there (GRT-0273).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
