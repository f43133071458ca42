# ----------------------------------------------------------------------
# macro_antenna.tcl  Diodes at the SRAM pins before global routing
# ----------------------------------------------------------------------
# The SRAM abstract carries no antenna figures, so the router can leave long
# wires on its inputs, and on the gates that its outputs drive, which the
# GDS then fails. One diode is placed beside each such pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
# Input diodes go 5 um outside the macro's halo on the pin's edge
# (flow/halo.tcl), beside the pin's column.
source $::env(ORX_ROOT)/flow/halo.tcl
set dbu [$block getDbUnitsPerMicron]

proc add_diode {block diode net x y} {
  set name "macro_diode_$::macro_diode_index"
  incr ::macro_diode_index
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::macro_diode_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - round(([orx_macro_halo $inst south] + 5) * $dbu)}]
      } else {
        set y [expr {[$box yMax] + round(([orx_macro_halo $inst north] + 5) * $dbu)}]
      }
      add_diode $block $diode $net $x $y
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getInst] eq $inst || ![$sink isInputSignal]} continue
      lassign [$sink getAvgXY] found x y
      add_diode $block $diode $net $x $y
    }
  }
}
utl::report "Macro antennas: $::macro_diode_index diodes at SRAM pins and their loads"

global_connect
detailed_placement
check_placement -verbose
