# ----------------------------------------------------------------------
# flow.sdc  Functional constraints with the scan enable left free
# ----------------------------------------------------------------------
set orx_root [expr {[info exists ::env(ORX_ROOT)] ? $::env(ORX_ROOT) : "."}]
source $orx_root/constraints/func.sdc

# The flow leaves scan_en free so that its tree of buffers is built and the
# scan data paths get hold repair; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en switches with the 40 ns shift clock, so the flow gives its tree three
# core periods, as the shift mode does, rather than one.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
