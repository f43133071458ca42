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
