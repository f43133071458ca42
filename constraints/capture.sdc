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
# Ports at 40% of the capture clock
# ----------------------------------------------------------------------
# The resets are ordinary synchronous inputs here, with recovery and removal
# timed against core_clk.
set functional_inputs [get_ports {smp_clk ring_clk smp_valid smp_sop smp_elem[*] smp_q smp_data[*] ring_in ring_update}]
input_budget  core_clk 16.0 0.0 [concat $functional_inputs $reset_inputs $test_inputs $scan_inputs]
output_budget core_clk 16.0 0.0 [concat $out_ports [get_ports {out_clk ring_out}] $bist_outputs $scan_outputs]
