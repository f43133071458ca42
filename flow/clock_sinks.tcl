# ----------------------------------------------------------------------
# clock_sinks.tcl  Registers far from their clock buffer go to a leaf
# ----------------------------------------------------------------------
# The tree builder hangs some registers on the nets between its levels, and
# some of those lie far from the buffer: in run 25vs, 737 registers sat on
# such nets, 44 of them more than 200 um from the buffer, and
# u_lane's done register, 937 um from clkbuf_6_32_0 of lane 0's gated
# clock, took a slew of 299.9 ps at the typical corner (sign-off's clock
# slew limit is 150 ps). A register more than 150 um from the buffer of such
# a net moves to the nearest leaf net of the same tree that is at most half
# as far and has room under the fanout limit of 8, where it also arrives
# nearer the registers' mean.
set ::orx_sink_reach_um 150.0

proc orx_rehome_far_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc root_of {name} {
    if {[regsub {^clkbuf_(leaf_[0-9]+|[0-9]+_[0-9]+_[0-9]+)_} $name "" root]} { return $root }
    return ""
  }
  proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
  }

  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend leaves [list [$output getNet] $x $y [root_of [$inst getName]]]
  }

  set moved 0
  set far 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_[0-9]+_} $name]} continue
    set root [root_of $name]
    if {$root eq ""} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    lassign [$inst getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {![[$cell getMaster] isSequential]} continue
      lassign [$cell getLocation] x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance <= $::orx_sink_reach_um} continue
      incr far
      set best {}
      foreach leaf $leaves {
        lassign $leaf leaf_net lx ly leaf_root
        if {$leaf_root ne $root} continue
        set d [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
        if {$d > $distance / 2.0} continue
        if {[load_count $leaf_net] > 7} continue
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $leaf_net $d] }
      }
      if {$best eq ""} continue
      lassign $best leaf_net d
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
      utl::report [format "Clock sink %s moved from %s (%.0f um) to %s (%.0f um)" \
        [$cell getName] [$net getName] $distance [$leaf_net getName] $d]
    }
  }
  utl::report "Registers more than $::orx_sink_reach_um um from a tree buffer between levels: $far, moved $moved"
  return $moved
}
