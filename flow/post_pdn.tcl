# ----------------------------------------------------------------------
# post_pdn.tcl  Supply check and rail-less rows after the grid
# ----------------------------------------------------------------------
source $::env(ORX_ROOT)/flow/check_supply.tcl

# Row stretches without both Metal1 rails are blocked from the start, since
# a hold cell that global-route repair put into the west gap's rail-less row
# stopped run 16's final report (PSM-0069, hold49097 without VDD).
source $::env(ORX_ROOT)/flow/rail_blockage.tcl
