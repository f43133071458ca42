# ----------------------------------------------------------------------
# scan_in_budget.tcl  The scan inputs' func bound in a test-mode session
# ----------------------------------------------------------------------
# Sourced after shift.sdc or capture.sdc by the flow's test-mode hold repairs
# (flow/test_hold.tcl, flow/eco.tcl). Func gives the scan inputs 40% of the
# 8.474 ns core period as input delay (func.sdc, 3.39 ns), while hold in the
# test modes, with a minimum input delay of 0, asks for delay on the same
# wires. In run 24 the test-mode step put 5.4 ns (slow) on scan_in[2] to its
# chain head u_ring.u_status_sync.stage[30], which func bounds as a crossing
# into the ring domain (8 ns) and read at -1.50 ns (an STA probe on the
# step's database); the global route's func repair took that delay out again,
# and sign-off found shift and capture hold at -0.209 ns there.
#
# A session holds one SDC, so func's bound is carried over for each scan
# input by its chain head, the first register that it reaches:
# - a synchronizer stage (func's crossing bound): func's input delay, and
#   8 ns from the port without clock latency;
# - any other head: func's clock check moved into the 40 ns test period, a
#   maximum input delay of 3.39 + 40 - 8.474 ns (for scan_in[0], timed from
#   the falling edge in both modes, 3.39 + 4.237 + 40 - 8.474 - 20 ns).
# Holding every head to 8 ns, as a first version did, left run 25u's
# intake head (scan_in[3] to u_fifo.g_entry[6].data[33], no func bound) at
# -0.748 ns of shift hold after the ECO. The hold repair, which adds no delay
# that breaks setup, then stays inside func. The minimum input delays, and
# sign-off's modes, stay as they are.
set orx_func_period 8.474
set orx_test_period 40.0
set orx_func_budget [expr {0.4 * $orx_func_period}]
set orx_crossing_heads 0
for {set i 0} {$i < 8} {incr i} {
  set port [get_ports "scan_in\[$i\]"]
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error ORX 940 "scan_in_budget: no timed path from scan_in\[$i\]"
  }
  set head [get_full_name [get_property [lindex $paths 0] endpoint]]
  set fall [expr {$i == 0 ? "-clock_fall" : ""}]
  if {[string match -nocase "*sync*.stage*" $head]} {
    set_input_delay -clock core_clk {*}$fall -max $orx_func_budget $port
    set_max_delay 8.0 -ignore_clock_latency -from $port
    incr orx_crossing_heads
    set kind "crossing head, 8 ns"
  } else {
    set delay [expr {$orx_func_budget + $orx_test_period - $orx_func_period}]
    if {$i == 0} { set delay [expr {$delay + $orx_func_period / 2 - $orx_test_period / 2}] }
    set_input_delay -clock core_clk {*}$fall -max $delay $port
    set kind [format "maximum input delay %.3f ns" $delay]
  }
  utl::report "Scan input scan_in\[$i\] to $head: $kind"
}
utl::report "Scan inputs held to the func bound: $orx_crossing_heads crossing heads"
