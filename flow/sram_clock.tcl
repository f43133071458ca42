# ----------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins on the register tree
# ----------------------------------------------------------------------
# The tree builder balances the SRAMs as a tree of their own: in run 13 their
# clock pins arrived 1.68 to 2.33 ns at the slow corner against a register
# mean of 3.47 ns (scripts/check_skew.tcl). Their clock pins are therefore
# taken off the clock net before the tree is built (PRE_CTS_TCL) and hung on
# a net of the register tree afterwards (flow/cts_repair.tcl), so that they
# arrive with the registers. Both clock pins (A_CLK and A_BIST_CLK) go to the
# same net.
#
# Run 25vs hung them on the nearest leaf net: spec2's clock pin arrived
# 1.04 ns after the registers that take its A_DOUT (a leaf behind a detour
# buffer), and its reads missed setup by 0.669 ns at the slow corner, while
# the paths into the SRAM inputs had 0.68 ns and more to spare and those out
# of A_DOUT 2.0 ns of hold. Each SRAM now takes the tree net, within 350 um
# of its clock pin, whose arrival is nearest a target: 0.3 ns before the mean
# arrival of the registers that its A_DOUT reaches, kept between 0.4 and
# 0.1 ns before the mean of all registers of its clock, inside the 0.5 ns
# band that scripts/check_skew.tcl holds SRAM clock pins to.
set ::orx_sram_reach_um 350.0
set ::orx_sram_lead_ns 0.3
set ::orx_sram_band_ns {0.4 0.1}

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

# Clock pins of the registers that an SRAM's A_DOUT pins reach through
# buffers and inverters
proc orx_sram_output_registers {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isSequential]} {
          if {[$cell findITerm CLK] ne "NULL"} {
            lappend pins "[$cell getName]/CLK"
          }
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $pins]
}

proc orx_attach_sram_clocks {} {
  if {![info exists ::orx_sram_clocks]} {
    utl::error FLW 982 "The SRAM clock pins were not taken off before the tree."
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Nets of the tree: driven by one of its buffers, with room for both SRAM
  # clock pins under the fanout limit of 8
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*" [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 6} continue
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$arrival eq ""} continue
    lappend nets [list $net $x $y $arrival [$inst getName]]
  }
  if {![llength $nets]} {
    utl::error FLW 983 "No net of the register tree has room for an SRAM clock pin."
  }

  # Mean arrival over the core clock's registers, as scripts/check_skew.tcl
  # takes it (the SRAMs are in the core clock's domain)
  set sum 0.0
  set count 0
  foreach clock_pin [all_registers -clock core_clk -clock_pins] {
    if {![string match "*/CLK" [get_full_name $clock_pin]]} continue
    set value [get_property $clock_pin arrival_max_rise]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count < 1000} {
    utl::error FLW 985 "Only $count core clock registers with an arrival for the SRAM clocks."
  }
  set mean [expr {$sum / $count}]

  set used {}
  set net_of {}
  foreach {name pin root} $::orx_sram_clocks {
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {[dict exists $net_of $name]} {
      $iterm connect [dict get $net_of $name]
      continue
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # Registers that the SRAM's outputs reach through buffers
    set sum 0.0
    set count 0
    foreach clock_pin [orx_sram_output_registers $inst] {
      set value [get_property [get_pins $clock_pin] arrival_max_rise]
      if {$value eq ""} continue
      set sum [expr {$sum + $value}]
      incr count
    }
    set low [expr {$mean - [lindex $::orx_sram_band_ns 0]}]
    set high [expr {$mean - [lindex $::orx_sram_band_ns 1]}]
    if {$count} {
      set capture [expr {$sum / $count}]
      set target [expr {min($high, max($low, $capture - $::orx_sram_lead_ns))}]
    } else {
      set capture ""
      set target [expr {($low + $high) / 2.0}]
    }

    # Beyond the reach only the nearest net is taken
    set best {}
    set nearest {}
    foreach candidate $nets {
      lassign $candidate net x y arrival buffer
      if {[lsearch -exact $used [$net getName]] >= 0} continue
      # Only nets of the tree that the SRAM's own clock net fed; the tree
      # builder names its buffers after that net
      if {[string first $root $buffer] < 0} continue
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 2]} {
        set nearest [list $net 0 $distance $arrival $buffer]
      }
      if {$distance > $::orx_sram_reach_um} continue
      # 0.1 ns of arrival weighs as much as 100 um of wire
      set cost [expr {abs($arrival - $target) + $distance / 1000.0}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost $distance $arrival $buffer]
      }
    }
    if {$best eq ""} { set best $nearest }
    if {$best eq ""} {
      utl::error FLW 984 "No free net of the tree for SRAM $name."
    }
    lassign $best net cost distance arrival buffer
    $iterm connect $net
    dict set net_of $name $net
    lappend used [$net getName]
    utl::report [format "SRAM clocks %s on %s, %.1f um from %s: arrival %.3f ns, target %.3f, A_DOUT registers %s, all registers %.3f (was %s)" \
      $name [$net getName] $distance $buffer $arrival $target \
      [expr {$capture eq "" ? "none" : [format "%.3f" $capture]}] $mean $root]
  }
}
