# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed database against the floorplan and scan plan
# ----------------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, with ORX_ODB naming the database
# and ORX_ROOT the project. Every failed rule is listed; the exit code is 1.
set root $::env(ORX_ROOT)
set failures {}
proc fail {message} { lappend ::failures $message; puts "FAIL  $message" }
proc pass {message} { puts "ok    $message" }

if {![file exists $::env(ORX_ODB)]} {
  puts "FAIL  no database $::env(ORX_ODB)"
  exit 1
}
read_db $::env(ORX_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name allowed} {MIN_ROUTING_LAYER {Metal1 Metal2} MAX_ROUTING_LAYER {Metal5}} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  if {$value in $allowed} {
    pass "$name is $value"
  } else {
    fail "$name is $value, signals must stay on Metal1 to Metal5"
  }
}
set target [dict get $settings ORX_UTILIZATION]
set keepout_share [dict get $settings ORX_KEEPOUT]
set macro_edge [dict get $settings ORX_MACRO_EDGE]
set pair_gap [expr {[dict get $settings ORX_PAIR_GAP_ROWS] * 3.78}]

# ----------------------------------------------------------------------
# Utilization over the whole core
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
# The core is sized from the netlist at the target; the placer's buffers
# (place*, wire*) come on top and must leave room for the tree and hold cells.
set used 0.0
set added 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] eq "PAD_SPACER" || [string match CORE_SPACER [$master getType]]} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  if {[string match *Filler* [$master getName]] || [string match *Corner* [$master getName]]} continue
  if {[string match bondpad* [$master getName]]} continue
  if {[$master isBlock]} { lappend macros $inst }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[regexp {^(place|wire)\d+$} [$inst getName]]} { set added [expr {$added + $area}] }
}
set utilization [expr {$used / $core_area}]
set netlist [expr {($used - $added) / $core_area}]
set line [format "utilization %.1f%% without the placer's buffers, %.1f%% placed, of a %.1f x %.1f um core (target %.0f%%)" \
  [expr {100 * $netlist}] [expr {100 * $utilization}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $target}]]
set frozen [expr {[dict exists $settings ORX_CORE_SIDE] ? [dict get $settings ORX_CORE_SIDE] : ""}]
if {$frozen eq ""} {
  set good [expr {abs($netlist - $target) <= 0.02 && $utilization <= 0.60}]
} else {
  # Frozen outline: the core is the freeze side, and the placed cells leave
  # the tree, hold and detour cells room to reach the target
  append line [format ", frozen side %s um" $frozen]
  set good [expr {abs($core_x1 - $core_x0 - $frozen) < 1.0 && abs($core_y1 - $core_y0 - $frozen) < 3.78 &&
                  $utilization <= $target + 0.005}]
}
if {$good} { pass $line } else { fail $line }

# ----------------------------------------------------------------------
# South-west keep-out: no cells, macros, wires or straps
# ----------------------------------------------------------------------
set keep_x1 [expr {$core_x0 + $keepout_share * ($core_x1 - $core_x0)}]
set keep_y1 [expr {$core_y0 + $keepout_share * ($core_y1 - $core_y0)}]
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 - 0.01 && [um [$box xMax]] > $x0 + 0.01 &&
                [um [$box yMin]] < $y1 - 0.01 && [um [$box yMax]] > $y0 + 0.01}]
}
set inside {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced; continue }
  if {[overlaps [$inst getBBox] $core_x0 $core_y0 $keep_x1 $keep_y1]} { lappend inside [$inst getName] }
}
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $core_x0 $core_y0 $keep_x1 $keep_y1]} { incr straps }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps $box $core_x0 $core_y0 $keep_x1 $keep_y1]} { incr straps }
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= $core_x0 + 0.01 && [um [$box yMin]] <= $core_y0 + 0.01 &&
      [um [$box xMax]] >= $keep_x1 - 0.5 && [um [$box yMax]] >= $keep_y1 - 0.5} { set blocked 1 }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMax]] >= $keep_x1 - 0.5 && [um [$box yMax]] >= $keep_y1 - 0.5 &&
      [um [$box xMin]] <= $core_x0 + 0.01 && [um [$box yMin]] <= $core_y0 + 0.01} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
if {$unplaced} { fail "$unplaced instances not placed" } else { pass "every instance placed" }
set line [format "keep-out %.1f x %.1f um: %d instances, %d wires or straps" \
  [expr {$keep_x1 - $core_x0}] [expr {$keep_y1 - $core_y0}] [llength $inside] $straps]
if {[llength $inside] == 0 && $straps == 0} { pass $line } else { fail "$line, first [lrange $inside 0 4]" }
if {$blocked} { pass "keep-out is a placement blockage" } else { fail "keep-out has no placement blockage" }
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $obstructed} { lappend missing $layer }
}
if {![llength $missing]} {
  pass "keep-out obstructs Metal1 to TopMetal2"
} else {
  fail "keep-out has no obstruction on $missing"
}

# ----------------------------------------------------------------------
# Pads by side
# ----------------------------------------------------------------------
set plan {
  north {core_clk rst_core_n rst_smp_n rst_ring_n bist_done bist_fail} {vdd 2 vss 2 iovdd 2 iovss 2}
  east  {out_clk out_valid out_start out_data_*} {vdd 2 vss 2 iovdd 1 iovss 1}
  south {ring_clk ring_in ring_out ring_update test_mode scan_en scan_in_* scan_out_*} {vdd 1 vss 1 iovdd 1 iovss 1}
  west  {smp_clk smp_valid smp_sop smp_elem_* smp_q smp_data_*} {vdd 1 vss 1}
}
set counts {north 14 east 25 south 22 west 24}
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set side_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![string match pad_* [$inst getName]]} continue
  set box [$inst getBBox]
  set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list north [expr {$die_y1 - $cy}] east [expr {$die_x1 - $cx}] south $cy west $cx]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  dict lappend side_of $side [string range [$inst getName] 4 end]
}
foreach {side signals supplies} $plan {
  set placed [expr {[dict exists $side_of $side] ? [dict get $side_of $side] : {}}]
  set wrong {}
  set supply_count {}
  foreach name $placed {
    if {[regexp {^(vdd|vss|iovdd|iovss)_[nesw]\d$} $name -> kind]} {
      dict incr supply_count $kind
      continue
    }
    set known 0
    foreach pattern $signals { if {[string match $pattern $name]} { set known 1 } }
    if {!$known} { lappend wrong $name }
  }
  set short {}
  dict for {kind count} $supplies {
    set have [expr {[dict exists $supply_count $kind] ? [dict get $supply_count $kind] : 0}]
    if {$have != $count} { lappend short "$kind $have/$count" }
  }
  set expected [dict get $counts $side]
  set line "$side side: [llength $placed] pads of $expected"
  if {[llength $placed] == $expected && ![llength $wrong] && ![llength $short]} {
    pass $line
  } else {
    fail "$line, foreign [lrange $wrong 0 5], supplies [join $short {, }]"
  }
}

# ----------------------------------------------------------------------
# Macro rows, orientations and pin edges
# ----------------------------------------------------------------------
# Rows north to south; the pins of each macro face the channel named
set rows {
  {raw0 spec0} R0 A
  {raw1 spec1} MX A
  {est0 est1}  MX M
  {raw2 spec2} R0 B
  {raw3 spec3} MX B
}
set by_bank {}
foreach inst $macros {
  if {[regexp {u_(raw\d|spec\d|est\d)\W+u_sram$} [$inst getName] -> bank]} { dict set by_bank $bank $inst }
}
if {[dict size $by_bank] != 10} {
  fail "[dict size $by_bank] of the ten banks found: [dict keys $by_bank]"
} else {
  set previous_bottom 1e9
  set row_index 0
  set pin_edge {}
  foreach {banks orient channel} $rows {
    incr row_index
    lassign $banks west east
    set west_box [[dict get $by_bank $west] getBBox]
    set east_box [[dict get $by_bank $east] getBBox]
    set problems {}
    set west_gap [expr {[um [$west_box xMin]] - $core_x0}]
    set east_gap [expr {$core_x1 - [um [$east_box xMax]]}]
    if {$west_gap < $macro_edge - 0.01 || $west_gap > $macro_edge + 1.0} {
      lappend problems [format "%s %.2f um from the west core edge, not %s" $west $west_gap $macro_edge]
    }
    if {$east_gap < $macro_edge - 0.01 || $east_gap > $macro_edge + 1.0} {
      lappend problems [format "%s %.2f um from the east core edge, not %s" $east $east_gap $macro_edge]
    }
    if {[$west_box yMin] != [$east_box yMin]} { lappend problems "$west and $east at different heights" }
    if {[um [$west_box yMax]] > $previous_bottom + 0.01} { lappend problems "row out of order" }
    set previous_bottom [um [$west_box yMin]]
    foreach bank $banks {
      set inst [dict get $by_bank $bank]
      if {[$inst getOrient] ne $orient} { lappend problems "$bank is [$inst getOrient], not $orient" }
      if {![$inst isFixed]} { lappend problems "$bank not fixed" }
      # The signal pins' side, from the placed pins themselves
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([um [$box yMin]] + [um [$box yMax]]) / 2}]
        incr count
      }
      set box [$inst getBBox]
      set mean [expr {$sum / $count}]
      set face [expr {abs($mean - [um [$box yMin]]) < abs($mean - [um [$box yMax]]) ? "south" : "north"}]
      dict set pin_edge $bank [list $face [expr {$face eq "south" ? [um [$box yMin]] : [um [$box yMax]]}] $channel]
    }
    set spine [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
    set line [format "row %d %s %s %s at y %.2f, spine %.1f um" $row_index $west $east $orient [um [$west_box yMin]] $spine]
    if {![llength $problems]} { pass $line } else { fail "$line: [join $problems {, }]" }
  }
  set row5_bottom [um [[[dict get $by_bank raw3] getBBox] yMin]]
  set line [format "row 5 bottom %.2f um, keep-out top %.2f um" $row5_bottom $keep_y1]
  if {$row5_bottom >= $keep_y1 - 0.01} { pass $line } else { fail $line }
  set gap [expr {[um [[[dict get $by_bank est0] getBBox] yMin]] - [um [[[dict get $by_bank raw2] getBBox] yMax]]}]
  set line [format "rows 3 and 4 %.2f um apart (%.2f um set)" $gap $pair_gap]
  if {abs($gap - $pair_gap) < 0.01} { pass $line } else { fail $line }

  # Each channel: the pin edges that face it bound one macro-free band
  foreach channel {A M B} {
    set edges {}
    foreach {bank value} $pin_edge {
      lassign $value face y name
      if {$name eq $channel} { lappend edges [list $bank $face $y] }
    }
    set souths [lsearch -all -inline -index 1 $edges south]
    set norths [lsearch -all -inline -index 1 $edges north]
    set top [expr {[llength $souths] ? [lindex [lsort -real -index 2 $souths] 0 2] : $core_y1}]
    set bottom [expr {[llength $norths] ? [lindex [lsort -real -index 2 $norths] end 2] : $core_y0}]
    # A channel faced from one side ends at the next macro edge on the other
    foreach inst $macros {
      set box [$inst getBBox]
      if {![llength $souths] && [um [$box yMin]] >= $bottom - 0.01} { set top [expr {min($top, [um [$box yMin]])}] }
      if {![llength $norths] && [um [$box yMax]] <= $top + 0.01} { set bottom [expr {max($bottom, [um [$box yMax]])}] }
    }
    set problems {}
    foreach edge $edges {
      lassign $edge bank face y
      if {$face eq "south" && abs($y - $top) > 0.01} { lappend problems "$bank faces south off the channel" }
      if {$face eq "north" && abs($y - $bottom) > 0.01} { lappend problems "$bank faces north off the channel" }
    }
    if {$top - $bottom < 50} { lappend problems [format "channel only %.1f um high" [expr {$top - $bottom}]] }
    foreach inst $macros {
      set box [$inst getBBox]
      if {[um [$box yMin]] < $top - 0.01 && [um [$box yMax]] > $bottom + 0.01} {
        lappend problems "[$inst getName] inside the channel"
      }
    }
    set line [format "channel %s from %.2f to %.2f um faced by %s" $channel $bottom $top [lsort [lmap edge $edges {lindex $edge 0}]]]
    if {![llength $problems]} { pass $line } else { fail "$line: [join $problems {, }]" }
  }

  # Lane k serves elements e with floor(e * lanes / 4) = k: its raw and
  # spectrum banks face the lane's channel
  set lanes 2
  if {![catch {open $root/rtl/orx_core.sv} file]} {
    regexp {parameter\s+int\s+FFT_LANES\s*=\s*(\d+)} [read $file] -> lanes
    close $file
  }
  set lane_channel {0 A 1 B}
  for {set element 0} {$element < 4} {incr element} {
    set lane [expr {$element * $lanes / 4}]
    set want [expr {[dict exists $lane_channel $lane] ? [dict get $lane_channel $lane] : "none"}]
    foreach bank [list raw$element spec$element] {
      set have [lindex [dict get $pin_edge $bank] 2]
      if {$have eq $want} {
        pass "$bank of lane $lane faces channel $want"
      } else {
        fail "$bank of lane $lane faces channel $have, not $want ($lanes lanes)"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_flops 0
set plain_flops 0
set stitched 0
set heads 0

# Source of a scan input through repair buffers, delay cells and lockup latches
proc scan_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} { return pad }
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} { return pad }
    if {[regexp {^sg13g2_sdfrbpq?_\d$} $master]} { return [list flop $inst] }
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set net [[$inst findITerm D] getNet]
    } else {
      return other
    }
  }
  return none
}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_\d$} $name]} { incr plain_flops }
  if {![regexp {^sg13g2_sdfrbpq?_\d$} $name]} continue
  incr scan_flops
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} continue
  set source [scan_source $net]
  # A scan input tied to the flop's own output is the placeholder before stitching
  if {[lindex $source 0] eq "flop" && [lindex $source 1] ne $inst} {
    incr stitched
  } elseif {$source eq "pad"} {
    incr heads
  }
}
set line "scan: $scan_flops scan flops, $plain_flops plain flops"
if {$plain_flops == 0 && $scan_flops > 0} { pass $line } else { fail $line }
if {$stitched == 0} {
  pass "scan chains not stitched yet"
} elseif {$heads == 8} {
  pass "scan chains: $heads, $stitched links"
} else {
  fail "scan chains: $heads heads for 8 chains, $stitched links"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
