# ----------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------
# Signals stay on Metal2 to Metal5 (Metal1 for pin access only); TopMetal1
# and TopMetal2 carry the grid alone.
# Clock nets route on Metal4 and Metal5 (Metal1 to Metal3 for pin access
# only). In run 16 the tree's trunk nets beside the macro edges, where Metal2
# and Metal3 are full, took staircase routes of several hundred microns
# through the spine (clknet_1_1_2: 77 guide boxes, 0.219 pF against 0.041 pF
# estimated at placement); 21 clock nets had more than twice their placement
# load, and the worst setup path's launch clock arrived 0.47 ns later than
# the tree was built for. Metal4 and Metal5 carried 20% and 17% of their
# capacity there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
# Every net between the channels goes around a macro stack through the central
# spine, since the macros block Metal2 to Metal4 and the pads lie beyond the
# core ring; with 0.65 and 0.5 on Metal2 and Metal3 the spine overflowed and
# the router spilled over the macros and into the pad ring (run 9).
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
