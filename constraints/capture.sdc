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
# Tester timing set
# ----------------------------------------------------------------------
# The tester moves every input 16 ns after its clock edge at the pads (the
# scan port budget of the architecture), within 2 ns of edge placement, so an
# input holds until 14 ns after each edge. Runs up to run 19 took 0 ns as the
# earliest change, as if an input could move with the tester's own clock edge:
# a reset released at the edge then reached the flops 2.6 ns before the 4 ns
# clock tree, and the sample port asked for 3.3 ns of hold delay.
# The resets are ordinary synchronous inputs here, with recovery and removal
# timed against core_clk.
set tester_in_max 16.0
set tester_in_min 14.0
set functional_inputs [get_ports {smp_clk ring_clk smp_valid smp_sop smp_elem[*] smp_q smp_data[*] ring_in ring_update}]
input_budget  core_clk $tester_in_max $tester_in_min [concat $functional_inputs $reset_inputs $test_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
# Chain 0 begins with the falling-edge flops, so its scan input is driven
# from the falling edge, as in func.sdc.
set_input_delay -clock core_clk -clock_fall -max $tester_in_max [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -clock_fall -min $tester_in_min [get_ports {scan_in[0]}]
output_budget core_clk 16.0 0.0 [concat $out_ports [get_ports {out_clk ring_out}] $bist_outputs $scan_outputs]
