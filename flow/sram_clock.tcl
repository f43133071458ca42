# ----------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# The tree builder balances the SRAMs as a tree of their own: in run 13 their
# clock pins arrived 1.68 to 2.33 ns at the slow corner against a register
# mean of 3.47 ns (scripts/check_skew.tcl). Their clock pins are therefore
# taken off the clock net before the tree is built (PRE_CTS_TCL) and hung on
# the nearest leaf net of the register tree afterwards (flow/cts_repair.tcl),
# so that they arrive with the registers.

proc orx_detach_sram_clocks {} {
  set block [ord::get_db_block]
  set ::orx_sram_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 980 "SRAM [$inst getName] has no clock net."
    }
    lappend ::orx_sram_clocks [$inst getName] [$net getName]
    $iterm disconnect
  }
  if {[llength $::orx_sram_clocks] != 20} {
    utl::error FLW 981 "Found [expr {[llength $::orx_sram_clocks] / 2}] of the ten SRAM clock pins."
  }
  utl::report "SRAM clock pins taken off their clock net before the tree: [expr {[llength $::orx_sram_clocks] / 2}]"
}

proc orx_attach_sram_clocks {} {
  if {![info exists ::orx_sram_clocks]} {
    utl::error FLW 982 "The SRAM clock pins were not taken off before the tree."
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaf nets of the tree: driven by a leaf buffer, with registers only as
  # loads, and room for one more load under the fanout limit of 8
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
    if {!$registers || $loads >= 8} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y $loads [$inst getName]]
  }
  if {![llength $leaves]} {
    utl::error FLW 983 "No leaf net of the register tree has room for an SRAM clock pin."
  }

  set used {}
  foreach {name root} $::orx_sram_clocks {
    set inst [$block findInst $name]
    set iterm [$inst findITerm A_CLK]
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
    lappend used [$net getName]
    utl::report [format "SRAM clock %s on %s, %.1f um from its leaf buffer (was %s)" \
      $name [$net getName] [expr {$distance / double($dbu)}] $root]
  }
}
