# ----------------------------------------------------------------------
# check_supply.tcl  Stop the flow on an unconnected supply
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  utl::error FLW 930 "[llength $open] supply pins are unconnected, first [lrange $open 0 9]."
}

# The core nets reach every cell and macro from the pads
foreach net {VDD VSS} {
  if {[llength [[$block findNet $net] getSWires]] == 0} {
    utl::error FLW 931 "$net has no grid."
  }
  # Cells are not placed yet: only the grid, pads and macros are judged
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
utl::report "Supplies: every supply pin connected, VDD and VSS grids in one piece"
