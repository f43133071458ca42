# ----------------------------------------------------------------------
# handoff_views.tcl  Parasitics, netlists and abstract of the final chip
# ----------------------------------------------------------------------
set handoff  $::env(ORX_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(ORX_ODB)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The platform ships one set of extraction rules, at nominal RC, and
# sign-off's timing takes the slow corner at max RC and the fast corner at
# min RC from one extraction with them: its three SPEF files of run27_eco2
# differ only in the capacitance unit, 1.12 and 0.88 pF against 1 pF at
# typical. The corners here are derived the same way, so that timing on
# the hand-off views reads the parasitics that sign-off read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set nominal $handoff/orx_chip_typ_1p20V_25C.spef
write_spef $nominal

foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set spef $handoff/orx_chip_$corner.spef
  exec sed "1,30s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
  if {[exec head -30 $spef | grep -c "^\\*C_UNIT $scale PF\$"] != 1} {
    error "no capacitance unit of $scale pF in $spef"
  }
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
# The netlist without supply pins leaves out only the cells that have no
# signal pin (fillers, pad fillers, corners, supply pads). Antenna diodes
# and bond pads stay, since the SPEF names their pins.
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend supply_only [$master getName] }
  }
}
write_verilog -remove_cells $supply_only $handoff/orx_chip.v
write_verilog -include_pwr_gnd $handoff/orx_chip_pg.v

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
write_abstract_lef $handoff/orx_chip.lef
