# ----------------------------------------------------------------------
# flow.sdc  Functional constraints with the scan enable left free
# ----------------------------------------------------------------------
set orx_root [expr {[info exists ::env(ORX_ROOT)] ? $::env(ORX_ROOT) : "."}]
source $orx_root/constraints/func.sdc

# The flow leaves scan_en free so that its tree of buffers is built and the
# scan data paths get hold repair; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, and its timing is judged in
# the shift mode at 40 ns; the flow gives it a balanced tree and no repair.
set_false_path -from [get_ports scan_en]
