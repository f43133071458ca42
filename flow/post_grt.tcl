# ----------------------------------------------------------------------
# post_grt.tcl  SRAM input drivers after the global route's repairs
# ----------------------------------------------------------------------
# The repairs after the global route buffer long wires again, and run 25vs's
# sign-off found 39 slew misses at SRAM inputs at the slow corner (worst
# u_spec3's A_BIST_DIN[55] at 0.916 ns against the macro's 0.595 ns), each
# behind an sg13g2_buf_1 that those repairs had put in after the swap of
# flow/sram_drivers.tcl. The swap is made again here, and the moved cells are
# legalized and their nets routed again.
source $::env(ORX_ROOT)/flow/sram_drivers.tcl
if {[orx_size_sram_drivers]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_drivers.rpt
  estimate_parasitics -global_routing
  check_placement -verbose
}
