# ----------------------------------------------------------------------
# size.tcl  Die and core outline from the netlist's area
# ----------------------------------------------------------------------
# Sourced before initialize_floorplan. Utilization counts cells and macros over
# the whole core, keep-out included; flops are counted at their scan twins'
# area and synthesis buffers not at all, since both change before placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set site_width 0.48
set row_height 3.78

# Netlist area
set cell_area 0.0
set macro_area 0.0
set pads_per_side 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isPad] || [string match sg13g2_IOPad* $name]} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    continue
  }
  if {[regexp {^sg13g2_buf_\d+$} $name]} continue
  if {[regexp {^sg13g2_(dfrbpq?)_(\d)$} $name -> kind drive]} {
    set master [$db findMaster sg13g2_s${kind}_$drive]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Core side
set utilization $::env(ORX_UTILIZATION)
if {[info exists ::env(ORX_CORE_SIDE)] && $::env(ORX_CORE_SIDE) ne ""} {
  set side $::env(ORX_CORE_SIDE)
} else {
  set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
}
set core_width  [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# Die: core, core ring band and pad ring, or the longest pad row with a
# filler of at least 1 um beside every pad
set depth [expr {$::env(ORX_PAD_DEPTH) + $::env(ORX_RING_BAND)}]
set pad_row [expr {2 * $::env(ORX_PAD_DEPTH) + 25 * 80 + 26}]
set die [expr {ceil(max(max($core_width, $core_height) + 2 * $depth, $pad_row))}]
set core_x [expr {floor(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die - $core_height) / 2 / $row_height) * $row_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

utl::report [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::report "DIE_AREA  $::env(DIE_AREA)"
utl::report "CORE_AREA $::env(CORE_AREA)"
