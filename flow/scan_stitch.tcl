# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chain stitching by placement
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Inversions between a register clock pin and the clock source
proc scan_clock_inverted {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(inv|buf|clkbuf|clkinv)_} $master kind]} {
      if {[string match *inv_ $kind]} { set inverted [expr {!$inverted}] }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} break
    } else {
      break
    }
  }
  return $inverted
}

# Nearest-neighbour walk over a grid of 20 um buckets, from the given point
proc scan_nearest_path {points x y} {
  set cell 20000
  array set grid {}
  foreach point $points {
    lappend grid([expr {[lindex $point 1] / $cell}],[expr {[lindex $point 2] / $cell}]) $point
  }
  set order {}
  set left [llength $points]
  while {$left} {
    set column [expr {$x / $cell}]
    set row [expr {$y / $cell}]
    set best ""
    # A bucket in ring r lies more than (r - 1) buckets away in x or y
    for {set ring 0} {$best eq "" || $best_distance > ($ring - 1) * $cell} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
          if {![info exists grid($i,$j)]} continue
          set index 0
          foreach point $grid($i,$j) {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $point
              set best_distance $distance
              set best_key $i,$j
              set best_index $index
            }
            incr index
          }
        }
      }
    }
    set grid($best_key) [lreplace $grid($best_key) $best_index $best_index]
    if {![llength $grid($best_key)]} { unset grid($best_key) }
    lappend order $best
    set x [lindex $best 1]
    set y [lindex $best 2]
    incr left -1
  }
  return $order
}

# ----------------------------------------------------------------------
# Scan flops, their clock nets and synchronizer first stages
# ----------------------------------------------------------------------
set flops {}
array set clock_of {}
array set first_stage {}
array set next_stage {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 950 "Scan flop $name has no clock net."
  }
  set clock_of($name) [$clock getName]
  lassign [scan_center $inst] x y
  lappend flops [list $name $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 951 "Only $flop_count scan flops found."
}

# A synchronizer stage is a flop of an instance named *sync*. It is a first
# stage unless its D is driven by a flop of the same instance.
foreach flop $flops {
  set name [lindex $flop 0]
  set scope [join [lrange [split $name .] 0 end-1] .]
  if {![string match -nocase *sync* [lindex [split $scope .] end]]} continue
  set data [[$block findInst $name] findITerm D]
  set source ""
  if {[$data getNet] ne "NULL"} {
    set driver [scan_driver [$data getNet]]
    while {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "" : [scan_driver $net]}]
    }
    if {$driver ne ""} { set source [[$driver getInst] getName] }
  }
  if {[string first "$scope." $source] != 0 || ![info exists clock_of($source)]} {
    set first_stage($name) 1
  } else {
    set next_stage($source) $name
  }
}

# ----------------------------------------------------------------------
# Groups by clock net
# ----------------------------------------------------------------------
array set members {}
foreach flop $flops {
  lappend members($clock_of([lindex $flop 0])) $flop
}
array set inverted {}
foreach clock [array names members] {
  set inverted($clock) [scan_clock_inverted [$block findNet $clock]]
}

# ----------------------------------------------------------------------
# One path through all groups
# ----------------------------------------------------------------------
# Falling-edge groups go first, so that they lead chain 0. Each further group
# is the one whose centre lies nearest to the end of the path so far.
lassign [scan_center [$block findInst pad_scan_in_0]] tail_x tail_y
set path {}
set remaining [array names members]
while {[llength $remaining]} {
  set best ""
  set best_distance 0
  set falling_left 0
  foreach clock $remaining {
    if {$inverted($clock)} { set falling_left 1 }
  }
  foreach clock $remaining {
    if {$falling_left && !$inverted($clock)} continue
    set sum_x 0
    set sum_y 0
    foreach point $members($clock) {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set size [llength $members($clock)]
    set distance [expr {abs($sum_x / $size - $tail_x) + abs($sum_y / $size - $tail_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }

  set best_order [scan_nearest_path $members($best) $tail_x $tail_y]
  lappend path {*}$best_order
  set tail_x [lindex $best_order end 1]
  set tail_y [lindex $best_order end 2]
  set remaining [lsearch -all -inline -not -exact $remaining $best]
}

# A synchronizer stage may feed only its next stage, so every synchronizer
# is shifted in one piece, in stage order, where its first stage lies.
array set point_of {}
array set later_stage {}
foreach point $path {
  set point_of([lindex $point 0]) $point
}
foreach {stage next} [array get next_stage] {
  set later_stage($next) 1
}
array set sync_next [array get next_stage]

# ORX_SCAN_SELF_TEST=split leaves the synchronizers where the path put them,
# which the walk below must report.
if {[info exists ::env(ORX_SCAN_SELF_TEST)] && $::env(ORX_SCAN_SELF_TEST) eq "split"} {
  array unset next_stage
  array unset later_stage
}
set ordered {}
foreach point $path {
  set name [lindex $point 0]
  if {[info exists later_stage($name)]} continue
  lappend ordered $point
  while {[info exists next_stage($name)]} {
    set name $next_stage($name)
    lappend ordered $point_of($name)
  }
}
if {[llength $ordered] != $flop_count} {
  utl::error FLW 960 "Synchronizer ordering kept [llength $ordered] of $flop_count flops."
}

# ----------------------------------------------------------------------
# Eight chains cut from the path
# ----------------------------------------------------------------------
# A cut that falls inside a synchronizer keeps the chain lengths: as many
# flops as the synchronizer has stages ahead of the cut are taken from behind
# it and put in front of it, skipping other synchronizers' stages, so that
# the whole synchronizer starts the next chain. Moving the synchronizer with
# the flops behind it unsorted could put the cut inside the next synchronizer
# (run 31: FLW-0961).
set quotient  [expr {$flop_count / $chain_count}]
set remainder [expr {$flop_count % $chain_count}]
set cut 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  incr cut [expr {$quotient + ($chain < $remainder ? 1 : 0)}]
  if {![info exists next_stage([lindex $ordered [expr {$cut - 1}] 0])]} continue
  set first [expr {$cut - 1}]
  while {$first > 0 && [info exists later_stage([lindex $ordered $first 0])]} { incr first -1 }
  set needed [expr {$cut - $first}]
  set taken {}
  for {set index $cut} {$index < $flop_count && [llength $taken] < $needed} {incr index} {
    set name [lindex $ordered $index 0]
    if {![info exists next_stage($name)] && ![info exists later_stage($name)]} {
      lappend taken $index
    }
  }
  if {[llength $taken] < $needed} {
    utl::error FLW 962 "No flops behind synchronizer [lindex $ordered $first 0] to fill chain $chain."
  }
  set filler [lmap index $taken { lindex $ordered $index }]
  foreach index [lreverse $taken] {
    set ordered [lreplace $ordered $index $index]
  }
  set ordered [linsert $ordered $first {*}$filler]
  utl::report "Scan cut $chain: synchronizer [lindex $ordered $cut 0] starts the next chain"
}
set path $ordered

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$quotient + ($chain < $remainder ? 1 : 0)}]
  set chains($chain) [lmap point [lrange $path $start [expr {$start + $size - 1}]] { lindex $point 0 }]
  incr start $size
}

# A chain must not end on a synchronizer's first stage, so the nearest flop
# before such a tail on the same clock net moves to the end. A synchronizer
# stage never moves, since its neighbours in the chain are fixed.
array set in_synchronizer {}
foreach {stage next} [array get sync_next] {
  set in_synchronizer($stage) 1
  set in_synchronizer($next) 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chains($chain)
  set tail [lindex $order end]
  if {![info exists first_stage($tail)]} continue
  set moved ""
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set name [lindex $order $index]
    if {![info exists first_stage($name)] && ![info exists in_synchronizer($name)] && $clock_of($name) eq $clock_of($tail)} {
      set moved $index
      break
    }
  }
  if {$moved eq ""} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set name [lindex $order $index]
      if {![info exists first_stage($name)] && ![info exists in_synchronizer($name)] &&
          $inverted($clock_of($name)) == $inverted($clock_of($tail))} {
        set moved $index
        break
      }
    }
  }
  if {$moved eq ""} {
    utl::error FLW 952 "Chain $chain holds only synchronizer first stages at its tail."
  }
  set name [lindex $order $moved]
  set chains($chain) [concat [lreplace $order $moved $moved] [list $name]]
  utl::report "Scan chain $chain: $name moved behind synchronizer stage $tail"
}

# ----------------------------------------------------------------------
# Stitching and lockup latches
# ----------------------------------------------------------------------
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set latch_count 0
array set links {}

proc scan_output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[incr ::scan_q_count]"]
    $output connect $net
  }
  return $net
}
set ::scan_q_count 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous ""
  set feed [[[$block findInst pad_scan_in_$chain] findITerm p2c] getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in_core_$chain"]
    [[$block findInst pad_scan_in_$chain] findITerm p2c] connect $feed
  }
  set links($chain) {}
  foreach name $chains($chain) {
    set inst [$block findInst $name]
    if {$previous ne ""} {
      set launch $clock_of($previous)
      set capture $clock_of($name)
      if {$inverted($launch) && !$inverted($capture)} {
        # A falling-edge flop hands over to a rising-edge one half a cycle
        # later. A latch there would open on the capture edge, so none is set.
      } elseif {!$inverted($launch) && $inverted($capture)} {
        utl::error FLW 953 "Chain $chain runs from rising-edge $previous into falling-edge $name."
      } elseif {$launch ne $capture} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
        set tie   [odb::dbInst_create $block $tie_master "scan_lockup_${latch_count}_tie"]
        set high  [odb::dbNet_create $block "scan_lockup_${latch_count}_high"]
        set held  [odb::dbNet_create $block "scan_lockup_${latch_count}_q"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [$block findNet $launch]
        [$latch findITerm D] connect $feed
        [$latch findITerm Q] connect $held
        set launch_inst [$block findInst $previous]
        lassign [$launch_inst getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        lappend links($chain) "latch:[$latch getName]"
        set feed $held
        incr latch_count
      }
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $feed
    lappend links($chain) [expr {$inverted($clock_of($name)) ? "fall:$name" : $name}]
    set feed [scan_output_net $block $inst]
    set previous $name
  }
  set tail_net($chain) $feed
}

# ----------------------------------------------------------------------
# Compactor at the scan_out pads
# ----------------------------------------------------------------------
# scan_out[i] is test_mode AND (chain 2i XOR chain 2i+1).
set test_mode [[[$block findInst pad_test_mode] findITerm p2c] getNet]
if {$test_mode eq "NULL"} {
  utl::error FLW 954 "The test_mode pad drives no net."
}
set xor_master [$db findMaster sg13g2_xor2_1]
set and_master [$db findMaster sg13g2_and2_1]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set output 0} {$output < $chain_count / 2} {incr output} {
  set pad [$block findInst pad_scan_out_$output]
  set pad_pin [$pad findITerm c2p]
  set old [$pad_pin getNet]
  $pad_pin disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set cell [$iterm getInst]
      if {[string match sg13g2_tielo* [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  set merge [odb::dbInst_create $block $xor_master "scan_compact_${output}_xor"]
  set gate  [odb::dbInst_create $block $and_master "scan_compact_${output}_and"]
  set diff  [odb::dbNet_create $block "scan_compact_${output}_diff"]
  set out   [odb::dbNet_create $block "scan_compact_${output}_out"]
  [$merge findITerm A] connect $tail_net([expr {2 * $output}])
  [$merge findITerm B] connect $tail_net([expr {2 * $output + 1}])
  [$merge findITerm X] connect $diff
  [$gate findITerm A] connect $diff
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out
  $pad_pin connect $out

  set x [lindex [scan_center $pad] 0]
  set y [$core yMin]
  $gate setLocation $x $y
  $merge setLocation $x [expr {$y + $row_height}]
  foreach cell [list $gate $merge] { $cell setPlacementStatus PLACED }
}

global_connect

# ----------------------------------------------------------------------
# Check by walking each chain back from the compactor
# ----------------------------------------------------------------------
# ORX_SCAN_SELF_TEST=swap swaps two scan inputs of chain 2 first, which the walk
# must report (tests/scan/stitch_self_test.tcl).
if {[info exists ::env(ORX_SCAN_SELF_TEST)] && $::env(ORX_SCAN_SELF_TEST) eq "swap"} {
  set first  [[$block findInst [lindex $chains(2) 100]] findITerm SCD]
  set second [[$block findInst [lindex $chains(2) 200]] findITerm SCD]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

array set seen {}
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set output [expr {$chain / 2}]
  set merge [$block findInst scan_compact_${output}_xor]
  set net [[$merge findITerm [expr {$chain % 2 ? "B" : "A"}]] getNet]
  lassign [scan_center $merge] load_x load_y
  set length($chain) 0
  set walked {}
  set downstream ""
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      utl::error FLW 955 "Chain $chain is broken at net [$net getName]."
    }
    set inst [$driver getInst]
    set name [$inst getName]
    lassign [scan_center $inst] x y
    set wire [expr {$wire + abs($x - $load_x) + abs($y - $load_y)}]
    set load_x $x
    set load_y $y
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      if {[info exists seen($name)]} {
        utl::error FLW 956 "Scan flop $name is stitched twice."
      }
      set seen($name) $chain
      if {$length($chain) == 0 && [info exists first_stage($name)]} {
        utl::error FLW 957 "Chain $chain ends on synchronizer first stage $name."
      }
      if {[info exists sync_next($name)] && $downstream ne $sync_next($name)} {
        utl::error FLW 961 "Synchronizer stage $name shifts into $downstream, not its next stage."
      }
      incr length($chain)
      set walked [linsert $walked 0 [expr {$inverted($clock_of($name)) ? "fall:$name" : $name}]]
      set net [[$inst findITerm SCD] getNet]
      set downstream $name
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set walked [linsert $walked 0 "latch:$name"]
      set net [[$inst findITerm D] getNet]
      set downstream $name
    } elseif {$name eq "pad_scan_in_$chain"} {
      break
    } else {
      utl::error FLW 955 "Chain $chain reaches $name ($master) instead of pad_scan_in_$chain."
    }
    if {$net eq "NULL"} {
      utl::error FLW 955 "Chain $chain is broken at $name."
    }
  }
  if {$walked ne $links($chain)} {
    utl::error FLW 955 "Chain $chain differs from its planned order."
  }
}

set lengths [lmap chain [lsort -integer [array names length]] { set length($chain) }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  utl::error FLW 958 "Scan chains are unbalanced: $lengths."
}
if {[array size seen] != $flop_count} {
  utl::error FLW 959 "[expr {$flop_count - [array size seen]}] of $flop_count scan flops are not stitched."
}

# ----------------------------------------------------------------------
# Report and chain file
# ----------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
utl::report "Scan chains: $flop_count flops in $chain_count chains of $lengths"
utl::report "Scan lockup latches: $latch_count, synchronizer first stages: [array size first_stage]"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set latches [llength [lsearch -all $links($chain) latch:*]]
  set clocks [lsort -unique [lmap name $chains($chain) { set clock_of($name) }]]
  utl::report [format "Scan chain %d: %4d flops, %2d lockup latches, %2d clock nets, tail %s" \
    $chain $length($chain) $latches [llength $clocks] [lindex $chains($chain) end]]
}
utl::report [format "Scan wire estimate: %.1f mm (Manhattan, cell to cell)" [expr {$wire / 1000.0 / $dbu}]]

set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# Scan chains in shift order from scan_in\[i\], written by scan_stitch.tcl"
puts $stream "# latch: lockup latch, fall: falling-edge flop"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $stream "$chain [join $links($chain) " "]"
}
close $stream
utl::report "Scan chain order written to $chain_file"
