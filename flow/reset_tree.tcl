# ----------------------------------------------------------------------
# reset_tree.tcl  Balanced buffer trees on resets and scan enable
# ----------------------------------------------------------------------
# Slew repair after placement builds each reset net, and the scan enable, as a
# daisy chain of small buffers, eight nanoseconds deep across the core, which
# no recovery check meets. Such chains are removed and each of these nets gets
# a tree of its own, grouped by place with at most eight loads a buffer,
# before timing repair. Groups are split at multiples of eight, so that only
# one group of a level is short: halving by count left leaves of 4.9 loads on
# average (run 31: 3,931 leaf buf_4, 56,600 um2, on two trees).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Root net of each asynchronous pin, through buffers only
set roots {}
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SCE} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr roots [$net getName]
  }
}

set tree_count 0
foreach {root_name pins} $roots {
  if {$pins < 64} continue
  set root [$block findNet $root_name]

  # Buffers of the old tree
  set old {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst]} continue
      lappend old [$inst getName]
      lappend frontier [buffer_output $inst]
    }
  }
  if {[llength $old]} {
    remove_buffers {*}$old
  }

  # Levels of at most eight loads, grouped by recursive halving of the place
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
      }
    }
    if {[llength $loads] <= 8} break
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= 8} { lappend done $group; continue }
      set xs [lmap load $group {lindex $load 2}]
      set ys [lmap load $group {lindex $load 3}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -real -index [expr {$wide ? 2 : 3}] $group]
      set half [expr {(([llength $sorted] + 7) / 8 / 2) * 8}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set master [[ord::get_db] findMaster [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3)}]]]
    set index 0
    foreach group $done {
      set name "reset_tree_${tree_count}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load inst mterm x y
        set iterm [$inst getITerm $mterm]
        $iterm disconnect
        $iterm connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr level
  }
  utl::report "Tree on $root_name: $pins reset or scan enable pins, [llength $old] old buffers removed, $level levels"
  incr tree_count
}
global_connect
if {$tree_count == 0} {
  utl::error FLW 930 "No reset or scan enable net with 64 or more pins was found."
}
