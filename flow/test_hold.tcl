# ----------------------------------------------------------------------
# test_hold.tcl  Hold of the test modes after the clock tree
# ----------------------------------------------------------------------
# The flow times the functional mode only. In shift and capture the sample and
# ring domains run on core_clk through their clock muxes, so the crossings
# between them and the core, which func.sdc takes as asynchronous, are timed
# on one clock, with the muxes' delay between the two trees (an STA probe on
# run 19 with sign-off's parasitics: -0.413 ns at slow from u_ring.update_toggle
# and u_ring.held into u_seq, in both modes), and the sample port's inputs
# meet the intake registers behind the intake's clock mux (run 19: -3.3 ns).
# This step reads the database after the tree in a session of its own with
# capture.sdc, whose case analysis is also that of shift for these paths,
# repairs hold alone, places the new cells and writes the database back.
# A crossing keeps its bound of one core period in func (func.sdc), which a
# few delay cells do not approach. The margin is the flow's 0.1 ns: it
# applies to every hold path of the mode, and run 21's first try at 0.5 ns
# put 15,631 delay cells on paths that met hold already; at 0.1 ns a trial on
# run 20's tree added 45 cells, all on the crossings.
#   ORX_TEST_HOLD_IN, ORX_TEST_HOLD_OUT: databases; ORX_TEST_HOLD_THREADS
set_thread_count $::env(ORX_TEST_HOLD_THREADS)
set platform $::env(PLATFORM_DIR)
set kit_copy $::env(ORX_KIT_COPY)
set io_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $io_libs/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $io_libs/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_db $::env(ORX_TEST_HOLD_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ORX_ROOT)/constraints/capture.sdc
source $::env(ORX_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_tiehi sg13g2_tielo}
estimate_parasitics -placement

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.1 -skip_buffer_removal -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
utl::report "Test-mode hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

# Only the new cells move in legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
write_db $::env(ORX_TEST_HOLD_OUT)
