# ----------------------------------------------------------------------
# pre_route.tcl  Port pins and SRAM diodes before global routing
# ----------------------------------------------------------------------
source $::env(ORX_ROOT)/flow/port_pins.tcl

# The stock step routes again incrementally after its repairs, without the
# -allow_congestion of GLOBAL_ROUTE_ARGS, and stops on any overflow left:
# run 20 routed with no overflow, and then stopped after its hold and setup
# repair (GRT-0232). The incremental routes here keep the overflow, as the
# first route does, for detailed routing to take (runs 16 to 19 cleared their
# overflowed edges there); the reports of each route still count it.
# Each global_route call sets the router's allow-congestion flag from its own
# arguments, and the repairs between -start_incremental and -end_incremental
# reroute their nets with that flag: with it cleared by the start call, run
# 38's electrical repair in flow/post_grt.tcl spent about 70 minutes ripping
# up nets round the 8 overflowed edges for each net it repaired, and the stage
# stopped with GRT-0232 after 3 h 10 min. Both calls therefore carry it.
if {[info commands ::orx_global_route] eq ""} {
  rename ::global_route ::orx_global_route
  proc ::global_route {args} {
    if {("-end_incremental" in $args || "-start_incremental" in $args) && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::orx_global_route {*}$args]
  }
}

# After its antenna repair the stock step estimates parasitics from the global
# route once more, and run 23a's step stopped there after 80 minutes (EST-0005,
# 'Run global_route before estimating parasitics', with 24 overflowed edges
# left and jumpers and diodes inserted) before it wrote its database. The
# routes are then read again incrementally and the estimate repeated, and if
# it is refused again the placement estimate stands in; the estimate feeds
# only the step's own reports.
if {[info commands ::orx_estimate_parasitics] eq ""} {
  rename ::estimate_parasitics ::orx_estimate_parasitics
  proc ::estimate_parasitics {args} {
    if {![catch {uplevel 1 [list ::orx_estimate_parasitics {*}$args]} message options]} {
      return $message
    }
    if {"-global_routing" ni $args || ![string match "*EST-0005*" $message]} {
      return -options $options $message
    }
    utl::warn ORX 910 "estimate_parasitics -global_routing refused ($message): the global route is read again"
    ::orx_global_route -start_incremental -allow_congestion
    ::orx_global_route -end_incremental -allow_congestion
    if {![catch {uplevel 1 [list ::orx_estimate_parasitics {*}$args]} message options]} {
      return $message
    }
    utl::warn ORX 911 "estimate_parasitics -global_routing refused again ($message): placement estimate for the step's reports"
    uplevel 1 [list ::orx_estimate_parasitics -placement]
  }
}

# Rebuffer chains left by the repairs after the tree are taken out before the
# global route, whose repair then works from the route's parasitics: run 24's
# tree database held a chain of 45 single-load buf_1 rebuffer cells (5.5 ns)
# on its worst path, u_spec3.rdata to u_mrc.pilot_ls_q (-1.702 ns), and the
# global-route repair removes no buffer (flow/rebuffer_chains.tcl).
source $::env(ORX_ROOT)/flow/rebuffer_chains.tcl
orx_remove_rebuffer_chains

# The flow reads the layer adjustments only at the floorplan, so they are set
# again here from the routing script.
source $::env(FASTROUTE_TCL)

# Nothing is routed outside the pads: the empty margin of seal ring and bond
# pads would otherwise serve as a track around the macro stacks (run 11).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)) * $dbu}]
set width [$die xMax]
set height [$die yMax]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer 0 0 $margin $height
  odb::dbObstruction_create $block $layer [expr {$width - $margin}] 0 $width $height
  odb::dbObstruction_create $block $layer 0 0 $width $margin
  odb::dbObstruction_create $block $layer 0 [expr {$height - $margin}] $width $height
}

# Repair after the tree may have split nets across a macro stack again
source $::env(ORX_ROOT)/flow/detour.tcl
source $::env(ORX_ROOT)/flow/macro_antenna.tcl
