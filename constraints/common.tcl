# ----------------------------------------------------------------------
# common.tcl  Settings shared by the three timing modes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------
set smp_inputs   [get_ports {smp_valid smp_sop smp_elem[*] smp_q smp_data[*]}]
set ring_inputs  [get_ports {ring_in ring_update}]
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_ring_n}]
set test_inputs  [get_ports {test_mode scan_en}]
set scan_inputs  [get_ports {scan_in[*]}]
set out_ports    [get_ports {out_valid out_start out_data[*]}]
set bist_outputs [get_ports {bist_done bist_fail}]
set scan_outputs [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------
# Every output pad drives a 10 pF board load.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port delays: clock, max and min in ns, against the registers' mean clock arrival
# ----------------------------------------------------------------------
# Pad ports are timed against the clock at its pin, as the board sees it, so
# the tree's latency counts against the budgets and input hold is met by
# delay in the chip (run 13 read the budgets from the registers' mean clock
# arrival, which sign-off rejects at pads).
proc input_budget {clock max min ports} {
  set_input_delay -clock $clock -max $max $ports
  set_input_delay -clock $clock -min $min $ports
}

proc output_budget {clock max min ports} {
  set_output_delay -clock $clock -max $max $ports
  set_output_delay -clock $clock -min $min $ports
}
