# ----------------------------------------------------------------------
# keepout.tcl  Prints the south-west keep-out of a database
# ----------------------------------------------------------------------
read_db $::env(ORX_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
    puts [format "KEEPOUT %.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
