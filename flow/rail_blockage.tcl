# ----------------------------------------------------------------------
# rail_blockage.tcl  No cells where a row lacks a rail
# ----------------------------------------------------------------------
# The grid leaves out the VDD rail of the row just above the keep-out in the
# west gap, so fillers placed there had no supply (PSM-0069 in run 13). Every
# stretch of a row that is not under both of its Metal1 rails is blocked.
set block [ord::get_db_block]
set tech_m1 [[ord::get_db] getTech]
set metal1 [$tech_m1 findLayer Metal1]

# Rail intervals by the rail's centre line
set rails {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $metal1} continue
      if {[$wire getDX] <= [$wire getDY]} continue
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
      dict lappend rails "$name,$centre" [list [$wire xMin] [$wire xMax]]
    }
  }
}

proc covered {intervals x0 x1} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    set a [expr {max($a, $x0)}]
    set b [expr {min($b, $x1)}]
    if {$a >= $b} continue
    if {[llength $result] && $a <= [lindex $result end 1]} {
      lset result end 1 [expr {max($b, [lindex $result end 1])}]
    } else {
      lappend result [list $a $b]
    }
  }
  return $result
}

proc gaps {intervals x0 x1} {
  set result {}
  set at $x0
  foreach interval $intervals {
    lassign $interval a b
    if {$a > $at} { lappend result [list $at $a] }
    set at [expr {max($at, $b)}]
  }
  if {$at < $x1} { lappend result [list $at $x1] }
  return $result
}

set blocked 0
set area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set both [list [list $x0 $x1]]
  foreach y [list [$box yMin] [$box yMax]] {
    set here {}
    foreach name {VDD VSS} {
      if {[dict exists $rails "$name,$y"]} {
        set here [concat $here [dict get $rails "$name,$y"]]
      }
    }
    set here [covered $here $x0 $x1]
    set kept {}
    foreach part $both {
      foreach piece [covered $here {*}$part] { lappend kept $piece }
    }
    set both $kept
  }
  # Cells that the legalizer already put across a stretch's end keep their
  # place (seven hold cells at the keep-out's edge in run 16, each still on
  # the rails over most of its width); the stretch stops at them.
  set stretches {}
  foreach gap [gaps $both $x0 $x1] {
    lassign $gap a b
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
      set cell [$inst getBBox]
      if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
      if {[$cell xMin] >= $b || [$cell xMax] <= $a} continue
      lappend cells [list [$cell xMin] [$cell xMax]]
    }
    foreach piece [gaps [covered $cells $a $b] $a $b] { lappend stretches $piece }
  }
  foreach gap $stretches {
    lassign $gap a b
    odb::dbBlockage_create $block $a [$box yMin] $b [$box yMax]
    incr blocked
    set area [expr {$area + ($b - $a) * double([$box dy]) / 1e6}]
  }
}
utl::report [format "Rail check: %d row stretches without both rails blocked, %.1f um2" $blocked $area]
