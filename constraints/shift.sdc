# ----------------------------------------------------------------------
# shift.sdc  Scan shift mode of the receiver chip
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
# Shift: test mode selects core_clk in every domain and bypasses the reset
# synchronizers, scan enable opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_ring_n}]

source $orx_root/constraints/common.tcl

# ----------------------------------------------------------------------
# Scan port
# ----------------------------------------------------------------------
input_budget  core_clk 16.0 0.0 $scan_inputs
output_budget core_clk 16.0 0.0 $scan_outputs

# ----------------------------------------------------------------------
# Other ports at 40% of the shift clock
# ----------------------------------------------------------------------
set functional_inputs [get_ports {smp_clk ring_clk smp_valid smp_sop smp_elem[*] smp_q smp_data[*] ring_in ring_update}]
input_budget  core_clk 16.0 0.0 [concat $functional_inputs $reset_inputs $test_inputs]
output_budget core_clk 16.0 0.0 [concat $out_ports [get_ports {out_clk ring_out}] $bist_outputs]
