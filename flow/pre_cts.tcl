# ----------------------------------------------------------------------
# pre_cts.tcl  SRAM clock pins off the clock net while the tree is built
# ----------------------------------------------------------------------
source $::env(ORX_ROOT)/flow/sram_clock.tcl
orx_detach_sram_clocks
