# ----------------------------------------------------------------------
# wire_ratio.tcl  Wire capacitance of global routing against the
#                 placement estimate, net by net
# ----------------------------------------------------------------------
# Usage: ORX_ODB=5_1_grt.odb ORX_OUT=ratio.txt openroad -exit wire_ratio.tcl
# Reads a database with its global routes, takes every seventh signal net
# with two pins or more, and writes "net grt_cap placement_cap" (farad) with
# the layer parasitics of flow/set_rc.tcl. scripts/rc_fit/wire_ratio.py sums
# the ratio that flow/set_rc.tcl's placement-stage figures carry.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_db $::env(ORX_ODB)
set ::env(ORX_ROOT) $root
set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
source $root/flow/set_rc.tcl
set_propagated_clock [all_clocks]

set names {}
set index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "SIGNAL" || [llength [$net getITerms]] < 2} continue
  incr index
  if {$index % 7 == 0} { lappend names [$net getName] }
}
if {[llength $names] == 0} { error "wire_ratio: no signal nets in $::env(ORX_ODB)" }

proc wire_cap {name} { return [[get_nets $name] wire_capacitance [sta::cmd_scene] max] }
estimate_parasitics -global_routing
set grt {}
foreach name $names { lappend grt [wire_cap $name] }
estimate_parasitics -placement
set out [open $::env(ORX_OUT) w]
foreach name $names cap $grt { puts $out "$name $cap [wire_cap $name]" }
close $out
