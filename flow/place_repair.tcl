# ----------------------------------------------------------------------
# place_repair.tcl  Reset trees and setup repair on the global placement
# ----------------------------------------------------------------------
# Slew repair leaves each reset as a buffer chain whose recovery check fails by
# about a nanosecond (run 12), so the balanced trees are built here as well as
# after the clock tree.
# The SRAMs' read registers go next to the macros' output pins first
# (flow/sram_outputs.tcl).
source $::env(ORX_ROOT)/flow/sram_outputs.tcl
orx_place_sram_outputs
source $::env(ORX_ROOT)/flow/reset_tree.tcl
estimate_parasitics -placement

# The stock place step only repairs slew and load. Setup repair here, before
# legalization, sizes and buffers the high-fanout selects and long channel
# wires that placement alone leaves slow.
# It can leave chains of single-load rebuffer cells on a side path (run 30:
# 285 cells, one chain of about 60 on the search's count to multiplicand,
# -6.1 ns), which are taken out before a second pass.
source $::env(ORX_ROOT)/flow/rebuffer_chains.tcl
repair_timing_helper -setup -skip_last_gasp -max_passes 3
if {[orx_remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp -max_passes 3
  orx_remove_rebuffer_chains
}
