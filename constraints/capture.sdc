# ----------------------------------------------------------------------
# capture.sdc  Scan capture mode of the receiver chip
# ----------------------------------------------------------------------
set orx_root [expr {[info exists ::env(ORX_ROOT)] ? $::env(ORX_ROOT) : "."}]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# The clock muxes put the sample and ring domains on core_clk, so the tester's
# core clock is the only clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Capture: test mode selects core_clk in every domain and drives each domain's
# reset straight from its pad; scan enable is low so the functional inputs
# are captured and the clock gates follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $orx_root/constraints/common.tcl

# ----------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------
# Every input may move from the tester's clock edge at the pads (0 ns, as
# sign-off's port limits ask) to 16 ns after it (the scan port budget of the
# architecture). Run 21 took the earliest change at 14 ns, a tester timing
# set, which sign-off's sdc check rejects (min at most 0); its shift and
# capture hold and removal figures rest on that and do not count.
set tester_in_max 16.0
set tester_in_min 0.0
# The resets are ordinary synchronous inputs here, with recovery and removal
# timed against core_clk.
set functional_inputs [get_ports {smp_clk ring_clk smp_valid smp_sop smp_elem[*] smp_q smp_data[*] ring_in ring_update}]
input_budget  core_clk $tester_in_max $tester_in_min [concat $functional_inputs $reset_inputs $test_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
# Chain 0 begins with the falling-edge flops, so its scan input is driven
# from the falling edge, as in func.sdc.
set_input_delay -clock core_clk -clock_fall -max $tester_in_max [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -clock_fall -min $tester_in_min [get_ports {scan_in[0]}]
output_budget core_clk 16.0 0.0 [concat $out_ports [get_ports {out_clk ring_out}] $bist_outputs $scan_outputs]
