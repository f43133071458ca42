# ----------------------------------------------------------------------
# clock_eco.tcl  Clock pins that sign-off's check 'clocks' named
# ----------------------------------------------------------------------
# Read by flow/eco.tcl in the functional repair step. The targets come from
# the sign-off run whose parasitics the round uses (scripts/
# eco_clock_targets.py), one line a register clock pin:
#   slew PIN   the pin hangs far out on a net of the tree (run 27: lane 0's
#              done register, 453.7 ps at typical against 150, on the net of
#              clkbuf_6_32_0, next to the input of clkbuf_leaf_245 870 um
#              from the driver): a buffer next to the register drives it
#   early PIN  the pin arrives more than the port budget before the mean:
#              a buffer next to the register delays it by one stage
#   late PIN   the pin arrives more than the port budget after the mean
#              (run 27: lane 1's farrow fetch_offset[2], 4.149 ns at slow
#              against a mean of 3.578 ns): it moves to the input net of its
#              leaf buffer, one stage earlier, where that buffer does not
#              invert and the net has room under the fanout limit of 8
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

    if {$kind in {slew early}} {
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
      utl::report "Clock ECO ($kind): $plain/$pin_name behind $name ($::orx_clock_eco_buffer) on [$net getName]"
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
