# ----------------------------------------------------------------------
# flow.sdc  Functional constraints with the scan enable left free
# ----------------------------------------------------------------------
set orx_root [expr {[info exists ::env(ORX_ROOT)] ? $::env(ORX_ROOT) : "."}]
source $orx_root/constraints/func.sdc

# The flow leaves scan_en free so that its tree of buffers is built and the
# scan data paths get hold repair; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, and its timing is judged in
# the shift mode, where 24 ns of the 40 ns period are left after its 16 ns
# input delay; the flow holds it to that bound, not to a core-clock crossing.
set_max_delay 24.0 -from [get_ports scan_en]

# Transitions in the flow are held to 1 ns at every corner, under the
# library's 2.5 ns: after run 20's tree the worst setup path (u_mrc.c_rotated
# to prod6, -1.411 ns) held a 2.13 ns transition on an o21ai_1 driving 142 fF
# and 1.06 ns on an xnor2_1 driving 81 fF, 2.5 ns of its 9.5 ns, which no
# repair took since neither broke a limit. Sign-off keeps the library's and
# the SDC's own limits.
set_max_transition 1.0 [current_design]

# Hold at the SRAM inputs is repaired with 0.4 ns more than the flow's margin:
# run 21's sign-off found u_intake.write_sample to raw1's A_DIN at -0.248 ns
# at slow (3 endpoints; 9 at fast), after the flow's 0.1 ns margin, since the
# routed clock reached the SRAM pins later than the tree's estimate (the
# SRAM clock pins spread by 0.35 ns at slow, scripts/check_skew.tcl on run 21).
# The flow's only; sign-off keeps the modes' 0.05 ns.
set_clock_uncertainty -hold 0.45 [get_pins {*/A_CLK */A_BIST_CLK}]
# An uncertainty set on a pin replaces the clock's at that pin for both
# checks, so the setup value of constraints/common.tcl is set there again:
# with the hold value alone, the flow and the ECO round timed every SRAM
# input with no setup uncertainty, 0.25 ns better than sign-off (run 27:
# u_chest init_busy to est1's A_DIN[2] at -0.121 ns in a session on this
# SDC and sign-off's parasitics, -0.371 ns in sign-off).
set_clock_uncertainty -setup 0.25 [get_pins {*/A_CLK */A_BIST_CLK}]
