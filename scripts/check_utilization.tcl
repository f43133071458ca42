# ----------------------------------------------------------------------
# check_utilization.tcl  Core utilization and density by region
# ----------------------------------------------------------------------
# openroad -exit scripts/check_utilization.tcl from the project root, with
# ORX_ODB naming the database (default 6_final.odb) and ORX_BIN the bin
# side in um.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
proc finish {verdict message} {
  puts "$verdict check_utilization: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {

set root [setting ORX_ROOT [pwd]]
set odb  [setting ORX_ODB $root/build/flow/results/ihp-sg13g2/orx_chip/base/6_final.odb]
set spec [setting ORX_SPEC $root/doc/specification.rst]
set bin  [setting ORX_BIN 200.0]

# ----------------------------------------------------------------------
# Target from the specification
# ----------------------------------------------------------------------
# A single figure holds to its stated precision (53% is 52.5 to 53.5%);
# a stated band is used as it stands.
if {![file exists $spec]} { finish FAIL "no specification $spec" }
set file [open $spec]
set text [regsub -all {\s+} [read $file] " "]
close $file
if {![regexp {Utilization is (.*?)\.(?: |$)} $text -> sentence]} {
  finish FAIL "no utilization sentence found in the specification"
}
set figures [regexp -all -inline {[0-9]+(?:\.[0-9]+)?%} $sentence]
if {[llength $figures] == 2 && [regexp {between|to|and} $sentence]} {
  set stated [join $figures " to "]
  lassign [lmap figure $figures {expr {[string trimright $figure %] / 100.0}}] low high
} elseif {[llength $figures] == 1} {
  set stated [lindex $figures 0]
  set value [string trimright $stated %]
  set decimals [expr {[string first . $value] < 0 ? 0 : [string length $value] - [string first . $value] - 1}]
  set half [expr {0.5 * 10 ** -$decimals}]
  set low [expr {($value - $half) / 100.0}]
  set high [expr {($value + $half) / 100.0}]
} else {
  finish FAIL "utilization sentence in the specification not read: $sentence"
}

if {![file exists $odb]} { finish FAIL "no database $odb" }
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {$core_area <= 0} { finish FAIL "empty core area" }

set area {cells 0.0 macros 0.0 taps 0.0 fill 0.0 decap 0.0}
set count {cells 0 macros 0 taps 0 fill 0 decap 0 unplaced 0 outside 0}
set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[string match sg13g2_decap* $name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER" || [string match sg13g2_fill* $name]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master isBlock]} {
    set kind macros
  } elseif {[$master isCore] || [string match CORE* $type] || [string match ENDCAP* $type]} {
    set kind cells
  } else {
    continue
  }
  if {![$inst isPlaced]} { dict incr count unplaced; continue }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    dict incr count outside
  }
  dict set area $kind [expr {[dict get $area $kind] + ($x1 - $x0) * ($y1 - $y0)}]
  dict incr count $kind
  if {$kind in {cells taps macros}} { lappend counted [list $kind $x0 $y0 $x1 $y1] }
}

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {$used / $core_area}]

puts "database [file tail $odb], core [format {%.1f x %.1f um, %.0f um2} \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area]"
puts [format "%-28s %9s %14s %8s" kind instances "area um2" "of core"]
foreach {kind label} {cells "standard cells" taps "tap cells" macros "macros" fill "fill (left out)" decap "decap (left out)"} {
  puts [format "%-28s %9d %14.0f %7.2f%%" $label [dict get $count $kind] [dict get $area $kind] \
    [expr {100 * [dict get $area $kind] / $core_area}]]
}
if {[dict get $count taps] == 0} { puts "no tap cells (the kit needs none)" }

# ----------------------------------------------------------------------
# Density in bins over the core
# ----------------------------------------------------------------------
# Each bin's cells are counted against the bin less its macros and hard
# placement blockages; bins with under a tenth of their area free are left out.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
set bin_cells {}
set bin_blocked {}
proc spread {store x0 y0 x1 y1} {
  upvar $store bins
  set first_column [expr {max(0, int(floor(($x0 - $::core_x0) / $::bin)))}]
  set last_column  [expr {min($::columns - 1, int(floor(($x1 - $::core_x0 - 1e-6) / $::bin)))}]
  set first_row    [expr {max(0, int(floor(($y0 - $::core_y0) / $::bin)))}]
  set last_row     [expr {min($::rows - 1, int(floor(($y1 - $::core_y0 - 1e-6) / $::bin)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set bx0 [expr {$::core_x0 + $column * $::bin}]
    set bx1 [expr {min($bx0 + $::bin, $::core_x1)}]
    set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
    if {$width <= 0} continue
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set by0 [expr {$::core_y0 + $row * $::bin}]
      set by1 [expr {min($by0 + $::bin, $::core_y1)}]
      set height [expr {min($y1, $by1) - max($y0, $by0)}]
      if {$height <= 0} continue
      dict set bins $column,$row [expr {([dict exists $bins $column,$row] ? [dict get $bins $column,$row] : 0.0) + $width * $height}]
    }
  }
}
foreach entry $counted {
  lassign $entry kind x0 y0 x1 y1
  if {$kind eq "macros"} { spread bin_blocked $x0 $y0 $x1 $y1 } else { spread bin_cells $x0 $y0 $x1 $y1 }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  spread bin_blocked [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
set densities {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set bx0 [expr {$core_x0 + $column * $bin}]
    set by0 [expr {$core_y0 + $row * $bin}]
    set bin_area [expr {(min($bx0 + $bin, $core_x1) - $bx0) * (min($by0 + $bin, $core_y1) - $by0)}]
    set blocked [expr {[dict exists $bin_blocked $column,$row] ? min([dict get $bin_blocked $column,$row], $bin_area) : 0.0}]
    set free [expr {$bin_area - $blocked}]
    if {$free < 0.1 * $bin_area} continue
    set cells [expr {[dict exists $bin_cells $column,$row] ? [dict get $bin_cells $column,$row] : 0.0}]
    lappend densities [list [expr {$cells / $free}] $bx0 $by0 $free]
  }
}
set densities [lsort -real -decreasing -index 0 $densities]
set total 0.0
foreach entry $densities { set total [expr {$total + [lindex $entry 0]}] }
puts [format "density in %.0f um bins: %d bins with free area, mean %.1f%%, highest:" \
  $bin [llength $densities] [expr {[llength $densities] ? 100 * $total / [llength $densities] : 0}]]
foreach entry [lrange $densities 0 4] {
  lassign $entry density x y free
  puts [format "  %5.1f%% in the bin from (%.0f, %.0f) um, %.0f um2 free" [expr {100 * $density}] $x $y $free]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set problems {}
if {[dict get $count unplaced]} { lappend problems "[dict get $count unplaced] instances not placed" }
if {[dict get $count outside]} { lappend problems "[dict get $count outside] instances outside the core" }
if {[dict get $count cells] == 0} { lappend problems "no standard cells" }
set line [format "utilization %.2f%% (cells %.2f%%, macros %.2f%%), specification %s, accepted %.1f to %.1f%%" \
  [expr {100 * $utilization}] [expr {100 * ([dict get $area cells] + [dict get $area taps]) / $core_area}] \
  [expr {100 * [dict get $area macros] / $core_area}] $stated [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} { lappend problems "utilization outside the band" }
if {[llength $problems]} { finish FAIL "$line; [join $problems {, }]" }
finish PASS $line

} error]} {
  puts "FAIL check_utilization: stopped: $error"
  exit 1
}
