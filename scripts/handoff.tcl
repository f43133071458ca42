# ----------------------------------------------------------------------
# handoff.tcl  Liberty model of the final chip at one corner
# ----------------------------------------------------------------------
# One session for each corner, so that each timing view holds that corner's
# delays alone (with several corners loaded, a fast view takes the slow
# corner's clock-to-output).
set corner   $::env(ORX_CORNER)
set handoff  $::env(ORX_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root     [file normalize [file dirname [info script]]/..]
set kit_copy $root/build/flow/kit
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------
switch $corner {
  slow_1p08V_125C {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $kit_copy/${sram}_slow_1p08V_125C.lib
    set rails {VDD 1.08 VSS 0 IOVDD 3.0 IOVSS 0}
  }
  typ_1p20V_25C {
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
    set rails {VDD 1.20 VSS 0 IOVDD 3.3 IOVSS 0}
  }
  fast_1p32V_m40C {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty $kit_copy/${sram}_fast_1p32V_m55C.lib
    set rails {VDD 1.32 VSS 0 IOVDD 3.6 IOVSS 0}
  }
  default {
    error "unknown corner $corner"
  }
}
read_db $::env(ORX_ODB)
read_spef $handoff/orx_chip_$corner.spef

# ----------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------
set ::env(ORX_ROOT) $root
set ::clock_tree_built 1
source $root/constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# write_timing_model takes the out_clk port itself as the source of the
# generated clock and relates that port's arcs to it, an output, which
# OpenSTA then refuses to read (STA-1212). Without the generated clock the
# port gets a plain clock-to-output arc from core_clk, and every other arc
# stays as it was (checked on run27_eco2 at typical).
delete_generated_clock [get_clocks out_clk]

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------
set model $handoff/orx_chip_$corner.lib
write_timing_model -library_name orx_chip_$corner -cell_name orx_chip $model

# ----------------------------------------------------------------------
# Supply pins and syntax
# ----------------------------------------------------------------------
# The writer gives the supply ports as plain inputs and leaves the cell's
# area without its semicolon. The supply ports become pg_pin groups at the
# corner's voltages, so that the model's pins are the netlist's ports.
set file [open $model]
set text [read $file]
close $file

set count [regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text]
if {$count != 1} { error "no area line in $model" }

set voltages ""
foreach {rail volts} $rails {
  append voltages "  voltage_map ($rail, $volts);\n"
}
if {![regsub -line {^  nom_voltage .*$} $text "&\n$voltages" text]} {
  error "no nom_voltage in $model"
}

foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern "    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}\n"
  set group "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }\n"
  if {[regsub $pattern $text $group text] != 1} { error "no pin $name in $model" }
}

set file [open $model w]
puts -nonewline $file $text
close $file
