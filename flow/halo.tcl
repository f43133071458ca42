# ----------------------------------------------------------------------
# halo.tcl  Keep-out width round each SRAM, side by side
# ----------------------------------------------------------------------
# Every macro keeps ORX_MACRO_HALO free of cells. The back-to-back pair of
# rows 3 and 4 (ORX_STACK_BANKS) keeps ORX_STACK_HALO on its pin edges and on
# the side that faces the central spine: there the read data of both rows and
# the nets that wrap the stack's inner corners meet, and with 20 um global
# routing overflowed at those four corners (runs 17 and 18). The outer side
# stays at ORX_MACRO_HALO, since the 40 um gap to the core edge carries the
# detour repeaters (flow/detour.tcl).
#
# orx_macro_halo INST SIDE: SIDE is west, east, south or north; the result is
# in microns.
proc orx_macro_halo {inst side} {
  set halo $::env(ORX_MACRO_HALO)
  if {![regexp {u_(raw\d|spec\d|est\d)\W+u_sram$} [$inst getName] -> bank]} {
    return $halo
  }
  if {[lsearch -exact $::env(ORX_STACK_BANKS) $bank] < 0} {
    return $halo
  }
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set inner [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "east" : "west"}]
  if {$side eq $inner || $side in {south north}} {
    return $::env(ORX_STACK_HALO)
  }
  return $halo
}
