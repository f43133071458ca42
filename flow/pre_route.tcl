# ----------------------------------------------------------------------
# pre_route.tcl  Port pins and SRAM diodes before global routing
# ----------------------------------------------------------------------
# place_io_terminals gives each signal port the pad cell's pin shape beside
# the bond pad's, and the router takes one pin a port (DRT-0302), so only the
# bond pad's pin, the largest, is kept.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] < 2 || [$bterm getSigType] ne "SIGNAL"} continue
  set sized {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend sized [list [expr {double([$box dx]) * [$box dy]}] $pin]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $sized] 1 end] {
    odb::dbBPin_destroy [lindex $entry 1]
    incr removed
  }
}
utl::report "Port pins: $removed pad cell pin shapes removed, bond pad pins kept"

# The flow reads the layer adjustments only at the floorplan, so they are set
# again here from the routing script.
source $::env(FASTROUTE_TCL)

# Nothing is routed outside the pads: the empty margin of seal ring and bond
# pads would otherwise serve as a track around the macro stacks (run 11).
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)) * $dbu}]
set width [$die xMax]
set height [$die yMax]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer 0 0 $margin $height
  odb::dbObstruction_create $block $layer [expr {$width - $margin}] 0 $width $height
  odb::dbObstruction_create $block $layer 0 0 $width $margin
  odb::dbObstruction_create $block $layer 0 [expr {$height - $margin}] $width $height
}

# Repair after the tree may have split nets across a macro stack again
source $::env(ORX_ROOT)/flow/detour.tcl
source $::env(ORX_ROOT)/flow/macro_antenna.tcl
