# ----------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------
# Signals stay on Metal2 to Metal5 (Metal1 for pin access only); TopMetal1
# and TopMetal2 carry the grid alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Every net between the channels goes around a macro stack through the central
# spine, since the macros block Metal2 to Metal4 and the pads lie beyond the
# core ring; with 0.65 and 0.5 on Metal2 and Metal3 the spine overflowed and
# the router spilled over the macros and into the pad ring (run 9).
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
