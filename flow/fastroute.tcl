# ----------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------
# Signals stay on Metal2 to Metal5 (Metal1 for pin access only); TopMetal1
# and TopMetal2 carry the grid alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
