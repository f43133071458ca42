# ----------------------------------------------------------------------
# func.sdc  Functional mode of the receiver chip
# ----------------------------------------------------------------------
set orx_root [expr {[info exists ::env(ORX_ROOT)] ? $::env(ORX_ROOT) : "."}]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name smp_clk  -period 40.0  [get_ports smp_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# out_clk leaves the divider register through its pad; it is generated on the
# port so that out_* are timed against the pin that the board sees.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 4 [get_ports out_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional mode: the clock muxes pass smp_clk and ring_clk, the reset
# synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $orx_root/constraints/common.tcl

# The timer's clock network follows core_clk through the test input of the
# clock muxes in spite of the case analysis, and counts two clocks on every
# sample and ring register; that input is cut in functional mode.
foreach mux [get_cells -quiet -filter "ref_name =~ sg13g2_mux2*" *] {
  set name [get_full_name $mux]
  if {![sta::is_clock [get_pins $name/X]]} continue
  set unused [expr {[sta::pin_sim_logic_value [get_pins $name/S]] eq "1" ? "A0" : "A1"}]
  set_disable_timing -from $unused -to X $mux
}

# ----------------------------------------------------------------------
# Sample port
# ----------------------------------------------------------------------
input_budget smp_clk 18.0 2.0 $smp_inputs

# ----------------------------------------------------------------------
# Output port
# ----------------------------------------------------------------------
output_budget out_clk 15.0 0.0 $out_ports

# The output registers load only in the core cycle after out_clk rises, so the
# board's capturing edge comes three core cycles after launch. The bench
# asserts that phase on every cycle (the output-port phase check).
set_multicycle_path -setup -start 3 -from [get_clocks core_clk] -to $out_ports
# Hold of the same paths: data launched one core cycle after out_clk rises is
# held against that out_clk edge.
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to $out_ports

# ----------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------
input_budget  ring_clk 45.0 0.0 $ring_inputs
output_budget ring_clk 50.0 0.0 [get_ports ring_out]

# ----------------------------------------------------------------------
# Resets, test and status ports on core_clk
# ----------------------------------------------------------------------
set core_budget [expr {0.4 * 8.474}]
input_budget  core_clk $core_budget 0.0 [concat $test_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]

# Chain 0 begins with the falling-edge flops, so its scan input is timed
# against the falling edge.
set_input_delay -clock core_clk -clock_fall -max $core_budget [get_ports {scan_in[0]}]
set_input_delay -clock core_clk -clock_fall -min 0.0 [get_ports {scan_in[0]}]
output_budget core_clk $core_budget 0.0 $scan_outputs

# Resets are asserted asynchronously and released through two-flop
# synchronizers in each domain, so they have no input delay and only a bound
# on their delay from the pad to the registers' reset pins is kept. The bound
# ends at those pins: the test bypass input of each synchronizer, which the
# case analysis above cuts, is otherwise taken as an endpoint of its own, and
# in run 24 the delay cells that the test modes need there (flow/test_hold.tcl)
# read -2.771 ns against it at u_smp_reset's bypass (an STA probe of run 24's
# tree database with the flow's SDC).
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs -to [all_registers -async_pins]
# Hold of the asynchronous resets, see above.
set_false_path -hold -from $reset_inputs

# bist_done and bist_fail are static flags read by the host after a run, so
# they are bounded like the resets and have no output budget: a pad into
# 10 pF takes 4.4 to 5 ns alone.
set_max_delay 8.0 -ignore_clock_latency -to $bist_outputs
# Hold of the BIST flags, see above.
set_false_path -hold -to $bist_outputs

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# core_clk and smp_clk meet only at the sample FIFO (Gray pointers through
# four-flop and two-flop synchronizers) and at the reset-state flag; core_clk
# and ring_clk at the held settings, copied under a synchronized toggle, and at
# status bits and toggles through two-flop synchronizers. Each crossing keeps a
# bound below one core period and no hold check.
foreach {launch capture} {core_clk smp_clk smp_clk core_clk core_clk ring_clk ring_clk core_clk} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
