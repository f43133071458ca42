# ----------------------------------------------------------------------
# cts_repair.tcl  Constraints again and timing repair after the tree
# ----------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again before any repair.
# The SRAM clock pins then join nets of the register tree chosen by their
# arrival (flow/sram_clock.tcl).
set ::clock_tree_built 1
source $::env(ORX_SDC)
set_propagated_clock [all_clocks]
# Registers far from a buffer between the tree's levels go to a leaf
# (flow/clock_sinks.tcl), before the SRAMs take their nets by arrival
source $::env(ORX_ROOT)/flow/clock_sinks.tcl
orx_rehome_far_sinks
estimate_parasitics -placement
orx_attach_sram_clocks
estimate_parasitics -placement
# Falling-edge registers' clock inverters nearer the register mean
# (flow/clock_inverters.tcl)
source $::env(ORX_ROOT)/flow/clock_inverters.tcl
if {[orx_rehang_clock_inverters]} {
  estimate_parasitics -placement
}

source $::env(ORX_ROOT)/flow/reset_tree.tcl
source $::env(ORX_ROOT)/flow/detour.tcl
detailed_placement
estimate_parasitics -placement

# Slew and load of the detour halves and the reset trees, with the fitted
# layer parasitics (flow/set_rc.tcl), and the SRAM inputs' drivers
# (flow/sram_drivers.tcl), ahead of timing repair
repair_design_helper
source $::env(ORX_ROOT)/flow/sram_drivers.tcl
orx_size_sram_drivers
detailed_placement
estimate_parasitics -placement

# Setup and hold at both corners, twice with the rebuffer chains taken out
# in between (flow/rebuffer_chains.tcl)
source $::env(ORX_ROOT)/flow/rebuffer_chains.tcl
repair_timing_helper
if {[orx_remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper
  orx_remove_rebuffer_chains
  estimate_parasitics -placement
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
