# ----------------------------------------------------------------------
# post_grt.tcl  Electrical repair with margin after the global route
# ----------------------------------------------------------------------
# Run 25vs's sign-off found, at the slow corner, 39 slew misses at SRAM
# inputs (worst u_spec3's A_BIST_DIN[55] at 0.916 ns against the macro's
# 0.595 ns), each behind an sg13g2_buf_1 that the repairs after the global
# route had put in after the swap of flow/sram_drivers.tcl, and one SRAM
# output over its load (u_spec1's A_DOUT[12], 65.88 fF against 64 fF), which
# the flow's estimate had under its 10% margin. Slew and load are repaired
# once more with 20% to spare on the global route's parasitics, the SRAM
# input drivers are swapped again, and the moved cells are legalized and
# their nets routed again.
source $::env(ORX_ROOT)/flow/sram_drivers.tcl
estimate_parasitics -global_routing
# The overflow that the first route left is allowed here as there (see
# flow/pre_route.tcl's wrapper, which adds the flag when this is sourced in
# the flow; written out for a run of this script alone).
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20
orx_size_sram_drivers
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
