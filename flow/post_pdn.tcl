# ----------------------------------------------------------------------
# post_pdn.tcl  Supply check and rail-less rows after the grid
# ----------------------------------------------------------------------
source $::env(ORX_ROOT)/flow/check_supply.tcl

# Row stretches without both Metal1 rails are blocked from the start, since
# a hold cell that global-route repair put into the west gap's rail-less row
# stopped run 16's final report (PSM-0069, hold49097 without VDD).
source $::env(ORX_ROOT)/flow/rail_blockage.tcl

# Metal2 fill strips (flow/macros.tcl): no Metal2 routing either. Run 21's
# strips without cells still carried vertical Metal2 wires, and the fill
# between them brought the strips to 30 and 45% Metal2 (own count on run 21's
# GDS, x 1393 to 1407 and 1783 to 1797, y 1600 to 2400), where the open
# dense boxes reach about 70%. The obstruction comes after the grid, so that
# the grid's vias are drawn as before.
if {[info exists ::env(ORX_M2_STRIP_X)]} {
  set strip_layer [[ord::get_db_tech] findLayer Metal2]
  set strip_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach strip_x $::env(ORX_M2_STRIP_X) {
    set sx0 [expr {$strip_x - $::env(ORX_M2_STRIP_WIDTH) / 2.0}]
    odb::dbObstruction_create [ord::get_db_block] $strip_layer \
      [expr {round($sx0 * $strip_dbu)}] [expr {round($::env(ORX_M2_STRIP_Y0) * $strip_dbu)}] \
      [expr {round(($sx0 + $::env(ORX_M2_STRIP_WIDTH)) * $strip_dbu)}] \
      [expr {round($::env(ORX_M2_STRIP_Y1) * $strip_dbu)}]
    utl::report "Metal2 routing obstruction over the fill strip at x $sx0 um"
  }
}
