# ----------------------------------------------------------------------
# detour.tcl  Repeaters that lead nets round the macro stacks
# ----------------------------------------------------------------------
# The macros block Metal1 to Metal4, so a net with pins on both sides of a
# stack and no gap inside its bounding box can only be routed by a detour of
# several hundred microns, which global routing did not find (runs 9 to 11).
# Each such net gets a buffer in the nearest open gap beside the stack: the
# driver reaches it round one end of the stack, and it drives the far loads,
# so that both halves route as an L inside their own bounding boxes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set halo [expr {round($::env(ORX_MACRO_HALO) * $dbu)}]
set clearance [expr {10 * $dbu}]
set edge_tolerance [expr {2 * $dbu}]
set row_height [expr {round(3.78 * $dbu)}]

# A gap of 40 um between a stack and the core edge has about 130 vertical
# tracks on Metal2 and Metal4 after the adjustments. About a third go to the
# split nets, and the rest is left to nets that pass the gap anyway and to the
# pins of the cells placed in it.
set edge_gap_limit [expr {100 * $dbu}]
set nets_per_micron 1.0

# South-west keep-out, as in flow/macros.tcl
set keepout_x1 [expr {$core_x0 + round($::env(ORX_KEEPOUT) * ($core_x1 - $core_x0))}]
set keepout_y1 [expr {$core_y0 + round($::env(ORX_KEEPOUT) * ($core_y1 - $core_y0))}]

# Stacks: macros of one column that touch or stand closer than their two
# halos (rows 3 and 4 keep one placement row between them)
source $::env(ORX_ROOT)/flow/halo.tcl
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}
set stacks {}
# Each stack keeps the widest halo of its macros on its west and east sides
# (flow/halo.tcl)
foreach box [lsort -integer -index 1 $boxes] {
  lassign $box x0 y0 x1 y1 inst
  set west [expr {round([orx_macro_halo $inst west] * $dbu)}]
  set east [expr {round([orx_macro_halo $inst east] * $dbu)}]
  set joined 0
  for {set index 0} {$index < [llength $stacks]} {incr index} {
    lassign [lindex $stacks $index] sx0 sy0 sx1 sy1 swest seast
    if {$sx0 == $x0 && $sx1 == $x1 && $y0 >= $sy1 && $y0 - $sy1 < 2 * $halo} {
      lset stacks $index [list $sx0 $sy0 $sx1 $y1 [expr {max($swest, $west)}] [expr {max($seast, $east)}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend stacks [list $x0 $y0 $x1 $y1 $west $east]
  }
}

proc pin_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer a blocked net and stack; new nets are searched again
set added 0
set index 0
set placed_in_gap {}
for {set pass 0} {$pass < 3} {incr pass} {
  set found 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [concat [list $iterm] [pin_point $iterm]]
    }
    if {[llength $points] < 2 || [llength [$net getBTerms]]} continue
    lassign [pin_point $driver] driver_x driver_y

    foreach stack $stacks {
      lassign $stack x0 y0 x1 y1 halo_west halo_east

      # Pins over the stack's width on either side. Where both sides have
      # some, the router's tree runs straight across the stack, so the group
      # without the driver is split off; with the driver beside the stack,
      # the smaller group is.
      set north {}
      set south {}
      foreach point $points {
        lassign $point iterm x y
        if {$x <= $x0 || $x >= $x1} continue
        if {$y >= $y1 - $edge_tolerance} {
          lappend north $point
        } elseif {$y <= $y0 + $edge_tolerance} {
          lappend south $point
        }
      }
      if {![llength $north] || ![llength $south]} continue
      if {[lsearch -exact -index 0 $north $driver] >= 0} {
        set far $south
      } elseif {[lsearch -exact -index 0 $south $driver] >= 0} {
        set far $north
      } elseif {$driver_y >= $y1 - $edge_tolerance} {
        set far $south
      } elseif {$driver_y <= $y0 + $edge_tolerance} {
        set far $north
      } elseif {[llength $north] < [llength $south]} {
        set far $north
      } else {
        set far $south
      }

      # Gap with the shortest way round; a gap at the core edge takes only
      # as many nets as its width allows, the spine takes the rest
      set best {}
      foreach side {west east} {
        if {$side eq "west"} {
          set gap [expr {$x0 - $halo_west - $clearance}]
          set width [expr {$x0 - $core_x0}]
        } else {
          set gap [expr {$x1 + $halo_east + $clearance}]
          set width [expr {$core_x1 - $x1}]
        }
        set gap [expr {max($core_x0 + $clearance, min($core_x1 - $clearance, $gap))}]
        if {$gap < $keepout_x1 && $y0 <= $keepout_y1 + $halo} continue
        set key "$side,$x0,$y0"
        set used [expr {[dict exists $placed_in_gap $key] ? [dict get $placed_in_gap $key] : 0}]
        if {$width < $edge_gap_limit && $used >= $width / $dbu * $nets_per_micron} continue
        set length [expr {abs($driver_x - $gap)}]
        foreach point $far {
          set length [expr {$length + abs([lindex $point 1] - $gap)}]
        }
        if {$best eq "" || $length < [lindex $best 1]} {
          set best [list $gap $length $key $used]
        }
      }
      if {$best eq ""} {
        utl::error FLW 970 "Net [$net getName] crosses the macro stack at [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] um, and no gap beside it is open."
      }
      lassign $best gap_x length key slot
      dict set placed_in_gap $key [expr {$slot + 1}]

      # Buffers are spread along the gap, two rows apart
      set span [expr {max(1, ($y1 - $y0 - 2 * $halo) / (2 * $row_height))}]
      set gap_y [expr {$y0 + $halo + 2 * $row_height * ($slot % $span)}]

      set is_clock [expr {[$net getSigType] eq "CLOCK"}]
      set master [[ord::get_db] findMaster [expr {$is_clock ? "sg13g2_buf_16" : "sg13g2_buf_8"}]]
      while {[$block findInst "detour_$index"] ne "NULL"} {
        incr index
      }
      set name "detour_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set far_net [odb::dbNet_create $block ${name}_net]
      $far_net setSigType [$net getSigType]
      # The test-mode reset delay cells are kept with dont_touch, which also
      # refuses a new input net (ODB-0370, run 28); the mark is lifted for the
      # move and set again.
      foreach point $far {
        set iterm [lindex $point 0]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $far_net
        $inst setDoNotTouch $kept
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far_net
      $buffer setLocation [expr {round($gap_x)}] [expr {round($gap_y)}]
      $buffer setPlacementStatus PLACED
      incr added
      incr found
      break
    }
  }
  if {$found == 0} break
}
global_connect

# Later timing repair must not take these buffers out again. A dont_touch on
# them stops repair_design at global routing (RSZ-3006, run 13), so buffer
# removal is switched off for the rest of the flow instead.
set ::env(SKIP_BUFFER_REMOVAL) 1
utl::report "Detour buffers: $added on nets across the macro stacks"
