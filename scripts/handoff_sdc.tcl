# ----------------------------------------------------------------------
# handoff_sdc.tcl  Self-contained SDC of one timing mode
# ----------------------------------------------------------------------
set mode     $::env(ORX_MODE)
set handoff  $::env(ORX_HANDOFF)
set odb      $::env(ORX_ODB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root     [file normalize [file dirname [info script]]/..]

# Typical views serve every mode. The constraints are the same at each
# corner, and the clock mux exceptions need the cells' logic.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb

# ----------------------------------------------------------------------
# Constraints as loaded
# ----------------------------------------------------------------------
# OpenSTA writes back what it holds once the mode's file and the common
# settings are read, so the result sources no file and uses no variable.
# Clocks are propagated, as on any routed database.
set ::env(ORX_ROOT) $root
set ::clock_tree_built 1
source $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set sdc $handoff/orx_chip_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc

# ----------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------
set file [open $sdc]
set text [read $file]
close $file

set variant [file tail [file dirname [file normalize $odb]]]
set file [open $sdc w]
puts $file "# orx_chip, $mode mode, for the final netlist of $variant"
puts $file "# Written back by OpenSTA from the mode's constraints as loaded on that"
puts $file "# database, with every clock propagated."
puts -nonewline $file $text
close $file
