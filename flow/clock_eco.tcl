# ----------------------------------------------------------------------
# clock_eco.tcl  Clock pins that sign-off's check 'clocks' named, and every
# clock pin over the slew limit on sign-off's typical parasitics
# ----------------------------------------------------------------------
# Read by flow/eco.tcl in its clock step, a session of the typical corner
# with the typical SPEF of the sign-off run whose parasitics the round uses.
# The targets come from that run's report (scripts/eco_clock_targets.py),
# one line a register clock pin:
#   slew PIN   the pin's slew is over the limit: its net is split, as for
#              every pin that orx_clock_slew_sweep finds
#   early PIN  the pin arrives more than the port budget before the mean:
#              a buffer next to the register delays it by one stage
#   late PIN   the pin arrives more than the port budget after the mean
#              (run 27: lane 1's farrow fetch_offset[2], 4.149 ns at slow
#              against a mean of 3.578 ns): it moves to the input net of its
#              leaf buffer, one stage earlier, where that buffer does not
#              invert and the net has room under the fanout limit of 8
# The report names only the worst pin of each failed item, so a buffer next
# to that pin alone left the others on the same net over the limit: run
# 37's first round gave u_mbist's expect_odd a buffer of its own on a leaf
# net that spans 950 um (its driver 300 to 500 um from its other sinks), and
# the second round's timing run read 217.8 ps at typical on 7 other pins of
# that net. orx_clock_slew_sweep reads the slew of every clock pin and
# splits each net with a pin over 90% of the limit: its sinks are grouped
# by distance, and each group gets a buffer at its centre, so that the
# driver sees only short loads or one long wire to one input.
# The wires of every net whose pins change are removed; the route step of
# flow/eco.tcl routes them again. A pin that is not found, or that no rule
# fits, stops the round.
set ::orx_clock_eco_buffer sg13g2_buf_8
set ::orx_clock_fanout 8

proc orx_clock_eco {targets_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster $::orx_clock_eco_buffer]
  if {$buffer_master eq "NULL"} {
    utl::error ORX 930 "clock_eco: no master $::orx_clock_eco_buffer"
  }
  set lines {}
  set fh [open $targets_file]
  foreach line [split [read $fh] "\n"] {
    if {[string trim $line] ne ""} { lappend lines $line }
  }
  close $fh
  if {![llength $lines]} {
    utl::report "Clock ECO: no clock pin named"
    return 0
  }

  # Instance names without the escapes that the database keeps before brackets
  set wanted {}
  foreach line $lines {
    if {![regexp {^(slew|early|late) (\S+)/(\S+)$} $line -> kind inst_name pin_name]} {
      utl::error ORX 931 "clock_eco: unparsed line '$line'"
    }
    dict set wanted $inst_name [list $kind $pin_name]
  }
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[dict exists $wanted $plain]} { dict set found $plain $inst }
  }

  set edits 0
  dict for {plain entry} $wanted {
    lassign $entry kind pin_name
    if {![dict exists $found $plain]} {
      utl::error ORX 932 "clock_eco: no instance $plain"
    }
    set inst [dict get $found $plain]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error ORX 933 "clock_eco: $plain/$pin_name is not connected"
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error ORX 934 "clock_eco: [$net getName] has no driver"
    }
    lassign [$inst getLocation] x y

    if {$kind eq "slew"} {
      if {[string match clknet_split_* [$net getName]]} {
        utl::report "Clock ECO (slew): $plain/$pin_name already on [$net getName]"
      } else {
        orx_split_clock_net $net
      }
    } elseif {$kind eq "early"} {
      # A buffer of its own next to the register
      set name "clkbuf_eco_$edits"
      while {[$block findInst $name] ne "NULL"} { append name _ }
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "clknet_eco_$edits"]
      $new_net setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $iterm connect $new_net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      utl::report "Clock ECO (early): $plain/$pin_name behind $name ($::orx_clock_eco_buffer) on [$net getName]"
    } else {
      # One stage earlier: the input net of the driving buffer
      set driver_inst [$driver getInst]
      set driver_cell [[$driver_inst getMaster] getName]
      if {![regexp {^sg13g2_buf_[0-9]+$} $driver_cell]} {
        utl::error ORX 935 "clock_eco: $plain is driven by $driver_cell, not a buffer"
      }
      set input [$driver_inst findITerm A]
      set upper [$input getNet]
      set loads 0
      foreach other [$upper getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      if {$loads >= $::orx_clock_fanout} {
        utl::error ORX 936 "clock_eco: [$upper getName] has $loads loads, no room for $plain"
      }
      $iterm disconnect
      $iterm connect $upper
      foreach changed [list $net $upper] {
        if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
      }
      utl::report "Clock ECO (late): $plain/$pin_name from [$net getName] to [$upper getName] ([expr {$loads + 1}] loads)"
    }
    incr edits
  }
  return $edits
}

# Sinks within this distance (um, Manhattan) of a group's first sink join it
set ::orx_clock_group_um 60

# Splits a clock net: its loads are grouped, the farthest from the driver
# first, and each group is driven by a buffer of its own at the group's
# centre. Returns the number of buffers.
proc orx_split_clock_net {net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster $::orx_clock_eco_buffer]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$::orx_clock_group_um * $dbu}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error ORX 937 "clock_eco: [$net getName] has no driver"
  }
  lassign [[$driver getInst] getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  if {[llength [$net getBTerms]]} {
    utl::error ORX 938 "clock_eco: [$net getName] has a port, not split"
  }
  set loads [lsort -real -decreasing -index 3 $loads]
  set groups {}
  while {[llength $loads]} {
    lassign [lindex $loads 0] -> sx sy
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= $radius} { lappend group $load } else { lappend rest $load }
    }
    lappend groups $group
    set loads $rest
  }
  set count 0
  foreach group $groups {
    set cx 0
    set cy 0
    foreach load $group {
      lassign $load iterm x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set name "clkbuf_split_$::orx_clock_split"
    while {[$block findInst $name] ne "NULL"} { append name _ }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "clknet_split_$::orx_clock_split"]
    $new_net setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    incr ::orx_clock_split
    incr count
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  utl::report "Clock ECO (slew): [$net getName] split into $count groups, driver [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  return $count
}
set ::orx_clock_split 0

# Every clock pin of a register or macro whose slew at the session's corner
# is over the given fraction of the limit: its net is split once, after all
# pins are read. Returns the number of nets split.
proc orx_clock_slew_sweep {limit_ns fraction} {
  set threshold [expr {$limit_ns * $fraction}]
  set pins [all_registers -clock_pins]
  foreach macro_pin [get_pins -quiet -hierarchical {*/A_CLK */A_BIST_CLK}] { lappend pins $macro_pin }
  set nets {}
  set over 0
  set worst 0.0
  set read 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      utl::error ORX 939 "clock_eco: no slew at [get_full_name $pin]"
    }
    incr read
    if {$slew > $worst} { set worst $slew }
    if {$slew > $threshold} {
      incr over
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      dict set nets [$net getName] $net
      utl::report "Clock ECO sweep: [get_full_name $pin] [format %.1f [expr {$slew * 1000}]] ps"
    }
  }
  if {$read < 1000} {
    utl::error ORX 940 "clock_eco: only $read clock pins read"
  }
  utl::report "Clock ECO sweep: $read clock pins, worst [format %.1f [expr {$worst * 1000}]] ps, $over over [format %.1f [expr {$threshold * 1000}]] ps on [dict size $nets] nets"
  dict for {name net} $nets {
    orx_split_clock_net $net
  }
  return [dict size $nets]
}
