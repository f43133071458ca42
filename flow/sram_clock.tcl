# ----------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# The tree builder balances the SRAMs as a tree of their own: in run 13 their
# clock pins arrived 1.68 to 2.33 ns at the slow corner against a register
# mean of 3.47 ns (scripts/check_skew.tcl). Their clock pins are therefore
# taken off the clock net before the tree is built (PRE_CTS_TCL) and hung on
# the nearest leaf net of the register tree afterwards (flow/cts_repair.tcl),
# so that they arrive with the registers. Both clock pins (A_CLK and
# A_BIST_CLK) go to the same leaf.

proc orx_detach_sram_clocks {} {
  set block [ord::get_db_block]
  set ::orx_sram_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} {
        utl::error FLW 980 "SRAM [$inst getName] has no net on $pin."
      }
      lappend ::orx_sram_clocks [$inst getName] $pin [$net getName]
      $iterm disconnect
    }
  }
  if {[llength $::orx_sram_clocks] != 60} {
    utl::error FLW 981 "Found [expr {[llength $::orx_sram_clocks] / 3}] of the twenty SRAM clock pins."
  }
  utl::report "SRAM clock pins taken off their clock net before the tree: [expr {[llength $::orx_sram_clocks] / 3}]"
}

proc orx_attach_sram_clocks {} {
  if {![info exists ::orx_sram_clocks]} {
    utl::error FLW 982 "The SRAM clock pins were not taken off before the tree."
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaf nets of the tree: driven by a leaf buffer, with registers only as
  # loads, and room for both SRAM clock pins under the fanout limit of 8
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads 0
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {![[[$iterm getInst] getMaster] isSequential]} { set registers 0 }
    }
    if {!$registers || $loads > 6} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y $loads [$inst getName]]
  }
  if {![llength $leaves]} {
    utl::error FLW 983 "No leaf net of the register tree has room for an SRAM clock pin."
  }

  set used {}
  set leaf_of {}
  foreach {name pin root} $::orx_sram_clocks {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {[dict exists $leaf_of $name]} {
      $iterm connect [dict get $leaf_of $name]
      continue
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
      lassign $leaf net x y loads leaf_name
      if {[lsearch -exact $used [$net getName]] >= 0} continue
      # Only leaves of the tree that the SRAM's own clock net fed; the tree
      # builder names its buffers after that net
      if {[string first $root $leaf_name] < 0} continue
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      utl::error FLW 984 "No free leaf net for SRAM $name."
    }
    lassign $best net distance
    $iterm connect $net
    dict set leaf_of $name $net
    lappend used [$net getName]
    utl::report [format "SRAM clocks %s on %s, %.1f um from its leaf buffer (was %s)" \
      $name [$net getName] [expr {$distance / double($dbu)}] $root]
  }
}
