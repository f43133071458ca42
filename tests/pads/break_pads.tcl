# ----------------------------------------------------------------------
# break_pads.tcl  Broken pad rings for the pad check's self-test
# ----------------------------------------------------------------------
read_db $::env(ORX_ODB)
set block [ord::get_db_block]
set out $::env(ORX_OUT)
file mkdir $out

# Swapped: a north and a south input pad trade places
set north [$block findInst pad_rst_core_n]
set south [$block findInst pad_scan_en]
set places {}
foreach inst [list $north $south] {
  lappend places [list [$inst getOrient] [$inst getLocation]]
  $inst setPlacementStatus PLACED
}
foreach inst [list $north $south] place [lreverse $places] {
  lassign $place orient location
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
}
write_db $out/swapped.odb
foreach inst [list $north $south] place $places {
  lassign $place orient location
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
}

# Supply: the bond pad of a north VDD pad goes to VSS
set pin [[$block findInst IO_BOND_pad_vdd_n0] findITerm pad]
$pin disconnect
$pin connect [$block findNet VSS]
write_db $out/supply.odb
$pin disconnect
$pin connect [$block findNet VDD]

# Ring: the VSS ring's west side starts 800 um up, leaving the keep-out
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box xMax] > [$core xMin]} continue
    set layer [$box getTechLayer]
    set west [list [$box xMin] [expr {[$core yMin] + 800 * $dbu}] [$box xMax] [$box yMax]]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer {*}$west RING
  }
}
write_db $out/ring.odb
