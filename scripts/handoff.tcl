# ----------------------------------------------------------------------
# handoff.tcl  Netlist, LEF, SPEF and Liberty of the final chip
# ----------------------------------------------------------------------
# One session for each corner, so that each timing view holds that corner's
# delays alone.
set corner  $::env(ORX_CORNER)
set handoff $::env(ORX_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_copy [file normalize [file dirname [info script]]/../build/flow/kit]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------
switch $corner {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $kit_copy/${sram}_slow_1p08V_125C.lib
  }
  typ {
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty $kit_copy/${sram}_fast_1p32V_m55C.lib
  }
  default {
    error "unknown corner $corner"
  }
}
read_db $::env(ORX_ODB)

# ----------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------
# The platform has one set of extraction rules, so one SPEF serves every
# corner's timing view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$corner eq "typ"} {
  write_spef $handoff/orx_chip.spef
}

set ::env(ORX_ROOT) [file normalize [file dirname [info script]]/..]
set ::clock_tree_built 1
source $::env(ORX_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
write_timing_model -library_name orx_chip_$corner $handoff/orx_chip_$corner.lib
if {$corner eq "typ"} {
  write_verilog $handoff/orx_chip.v
  write_abstract_lef $handoff/orx_chip.lef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
