# ----------------------------------------------------------------------
# macros.tcl  SRAM rows, halos and the south-west keep-out
# ----------------------------------------------------------------------
# Five rows of two, listed north to south: west macro near the west core edge,
# east macro near the east one. R0 puts the pins on the south edge, MX on the
# north edge, so that each row faces its logic channel.
set rows {
  raw0 spec0 R0
  raw1 spec1 MX
  est0 est1  MX
  raw2 spec2 R0
  raw3 spec3 MX
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $step}]
}

# Banks by name; the macro instance sits inside each bank
set sram_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_(raw\d|spec\d|est\d)\W+u_sram$} [$inst getName] -> bank]} {
    dict set sram_of $bank $inst
  }
}
if {[dict size $sram_of] != 10} {
  utl::error FLW 910 "Found [dict size $sram_of] of the ten SRAM banks: [dict keys $sram_of]."
}
set master [[dict get $sram_of raw0] getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Keep-out, 15% of each core side
set keepout_x [expr {$x0 + [snap [expr {$::env(ORX_KEEPOUT) * ($x1 - $x0)}] $site_width up]}]
set keepout_y [expr {$y0 + [snap [expr {$::env(ORX_KEEPOUT) * ($y1 - $y0)}] $row_height up]}]

# Rows: row 1 against the north core edge, row 5 on the keep-out, rows 3 and 4
# back to back with one placement row between them, and three equal channels
# A, M and B. Abutted, the two macros' Metal2 stood 0.05 um apart and their
# NWells of different nets closer than 1.8 um along the shared edge (M2.b and
# NW.b1 in run 13's DRC), so the pair keeps a gap of one row; the halos close
# it to cells.
set pair_gap [expr {$::env(ORX_PAIR_GAP_ROWS) * $row_height}]
set top    [expr {$y0 + [snap [expr {$y1 - $y0 - $macro_height}] $row_height down]}]
set bottom $keepout_y
set channel [expr {($top - $bottom - 4 * $macro_height - $pair_gap) / 3}]
set row_y [list $top]
lappend row_y [expr {$y0 + [snap [expr {$top - $y0 - $channel - $macro_height}] $row_height down]}]
lappend row_y [expr {$y0 + [snap [expr {[lindex $row_y 1] - $y0 - $channel - $macro_height}] $row_height down]}]
lappend row_y [expr {[lindex $row_y 2] - $macro_height - $pair_gap}]
lappend row_y $bottom

# A routing channel between each macro and the core edge lets nets between
# channels pass the macro stacks at their outer ends and reach the pads that
# face the macros; with the macros flush, such nets overflowed into the pad
# ring (run 10).
set edge [snap $::env(ORX_MACRO_EDGE) $site_width up]
set west_x [expr {$x0 + $edge}]
set east_x [expr {$x0 + [snap [expr {$x1 - $x0 - $edge - $macro_width}] $site_width down]}]
set index 0
foreach {west east orient} $rows {
  set y [lindex $row_y $index]
  foreach {bank x} [list $west $west_x $east $east_x] {
    set inst [dict get $sram_of $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    utl::report [format "Macro %-6s %s %9.2f %9.2f" $bank $orient $x $y]
  }
  incr index
}
utl::report [format "Channels %.2f um, pair gap %.2f um, keep-out %.2f x %.2f um" $channel $pair_gap \
  [expr {$keepout_x - $x0}] [expr {$keepout_y - $y0}]]

# Halos as hard placement blockages, side by side (flow/halo.tcl)
source $::env(ORX_ROOT)/flow/halo.tcl
foreach inst [dict values $sram_of] {
  set box [$inst getBBox]
  set bx0 [expr {max($x0, [$box xMin] / double($dbu) - [orx_macro_halo $inst west])}]
  set by0 [expr {max($y0, [$box yMin] / double($dbu) - [orx_macro_halo $inst south])}]
  set bx1 [expr {min($x1, [$box xMax] / double($dbu) + [orx_macro_halo $inst east])}]
  set by1 [expr {min($y1, [$box yMax] / double($dbu) + [orx_macro_halo $inst north])}]
  create_blockage -region [list $bx0 $by0 $bx1 $by1]
}

# Keep-out: no cells, no signal wires and no straps
create_blockage -region [list $x0 $y0 $keepout_x $keepout_y]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}]
}

# Metal2 fill strips: the 800 um windows over the central logic area held
# 23.79 to 24.05% Metal2 in run17b's DRC (at least 25%), since fill keeps
# 1 um from devices and the routing leaves few gaps of the 1.84 um a box
# needs between the cells' pins. Strips without cells, each ORX_M2_STRIP_WIDTH
# wide at the die's x positions ORX_M2_STRIP_X, from ORX_M2_STRIP_Y0 to
# ORX_M2_STRIP_Y1, leave room for the dense boxes between the wires there.
if {[info exists ::env(ORX_M2_STRIP_X)]} {
  set strip_width $::env(ORX_M2_STRIP_WIDTH)
  foreach strip_x $::env(ORX_M2_STRIP_X) {
    set sx0 [expr {$strip_x - $strip_width / 2.0}]
    create_blockage -region [list $sx0 $::env(ORX_M2_STRIP_Y0) [expr {$sx0 + $strip_width}] $::env(ORX_M2_STRIP_Y1)]
    utl::report "Metal2 fill strip at x $sx0 um, $strip_width um wide"
  }
}

# The stock step runs the macro placer after this file even on fixed macros,
# and it stops on them (MPL-0065); the rows above are final.
proc ::rtl_macro_placer {args} {
  utl::report "Macro placer skipped: macros placed by flow/macros.tcl"
}
