# ----------------------------------------------------------------------
# unit_count.tcl  Placed cells per unit of a finished database
# ----------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/unit_count.tcl  (env ORX_DB: the .odb)
if {![info exists ::env(ORX_DB)] || ![file exists $::env(ORX_DB)]} {
  puts "ERROR: ORX_DB names no database"
  exit 1
}
read_db $::env(ORX_DB)

# Cell classes by library master
proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[$master isPad] || [string match sg13g2_IOPad* $name] || [string match sg13g2_Corner* $name] || [string match sg13g2_Filler* $name] || [string match bondpad* $name]} { return pad }
  if {[regexp {^sg13g2_(fill|decap)} $name]} { return fill }
  if {[string match sg13g2_antennanp* $name]} { return antenna }
  if {[regexp {^sg13g2_tie(hi|lo)} $name]} { return tie }
  if {[string match sg13g2_dlygate* $name]} { return hold }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} { return buffer }
  if {[regexp {^sg13g2_(s?dfr|dfrbp|sdfbbp|dllr|dlhq|dlhr|dllrq|s?df)} $name]} { return register }
  if {[regexp {^sg13g2_(lgcp|slgcp)} $name]} { return clock_gate }
  return logic
}

# Unit from the instance's hierarchical name; flow cells have none
proc cell_unit {name} {
  if {[regexp {^u_core\.g_lane\[(\d+)\]\.u_lane\.(u_[a-z]+)} $name -> lane sub]} { return "lane$lane.$sub" }
  if {[regexp {^u_core\.g_lane\[(\d+)\]\.u_lane} $name -> lane]} { return "lane$lane" }
  if {[regexp {^u_core\.(u_[a-z0-9_]+)} $name -> unit]} {
    regsub {^u_(raw|spec|est)[0-9]$} $unit {u_\1N} unit
    return $unit
  }
  if {[regexp {^u_core\.} $name]} { return core }
  if {[regexp {^u_} $name]} { return pads }
  return flow
}

set classes {register logic clock_gate buffer hold tie antenna}
foreach inst [[ord::get_db_block] getInsts] {
  set class [cell_class [$inst getMaster]]
  if {$class in {fill pad macro}} { incr total($class); continue }
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set area($class) [expr {[info exists area($class)] ? $area($class) + $size : $size}]
  set unit [cell_unit [string map {\\ {}} [$inst getName]]]
  incr count($unit,$class)
  incr units($unit)
}

puts [format "%-18s %8s %8s %8s %8s %8s %8s %8s %8s" unit cells register logic gate buffer hold tie antenna]
foreach unit [lsort [array names units]] {
  set row {}
  set sum 0
  foreach class $classes {
    set value [expr {[info exists count($unit,$class)] ? $count($unit,$class) : 0}]
    lappend row $value
    incr sum $value
    incr column($class) $value
  }
  puts [format "%-18s %8d %8d %8d %8d %8d %8d %8d %8d" $unit $sum {*}$row]
}
set row {}
set sum 0
foreach class $classes { lappend row $column($class); incr sum $column($class) }
puts [format "%-18s %8d %8d %8d %8d %8d %8d %8d %8d" total $sum {*}$row]
puts -nonewline [format "%-18s %8.0f" "area, um2" [expr {[::tcl::mathop::+ {*}[lmap class $classes { set area($class) }]]}]]
foreach class $classes { puts -nonewline [format " %8.0f" $area($class)] }
puts ""
foreach class {macro pad fill} { puts "$class [expr {[info exists total($class)] ? $total($class) : 0}]" }
