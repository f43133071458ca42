# ----------------------------------------------------------------------
# scan_in_budget.tcl  The scan inputs' func bound in a test-mode session
# ----------------------------------------------------------------------
# Sourced after shift.sdc or capture.sdc by the flow's test-mode hold repairs
# (flow/test_hold.tcl, flow/eco.tcl). Func gives the scan inputs 40% of the
# 8.474 ns core period as input delay (func.sdc, 3.39 ns), and a chain head in
# the sample or ring domain is reached across a crossing bound of 8 ns
# (func.sdc), while hold in the test modes, with a minimum input delay of 0,
# asks for delay on the same wires. In run 24 the test-mode step put 5.4 ns
# (slow) on scan_in[2] to u_ring.u_status_sync.stage[30], which the flow's
# func timing read at -1.50 ns (an STA probe on the step's database); the
# global route's func repair took that delay out again, and sign-off found
# shift and capture hold at -0.209 ns at fast there. A session holds one SDC,
# so the func bound is carried over: the scan inputs' maximum input delay is
# func's, and every path from them is held to 8 ns without clock latency,
# which for a chain head in the core domain is tighter than func's clock
# check. The hold repair, which adds no delay that breaks setup, then stays
# within func. The minimum input delays, and sign-off's modes, stay as they
# are.
set orx_func_budget [expr {0.4 * 8.474}]
set_input_delay -clock core_clk -max $orx_func_budget \
  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock core_clk -clock_fall -max $orx_func_budget [get_ports {scan_in[0]}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
utl::report [format "Scan inputs held to the func bound: maximum input delay %.3f ns, 8 ns to any register" $orx_func_budget]
