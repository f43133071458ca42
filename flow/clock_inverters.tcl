# ----------------------------------------------------------------------
# clock_inverters.tcl  Falling-edge registers' clock inverters on the tree
# ----------------------------------------------------------------------
# Synthesis maps each falling-edge register to a rising-edge one behind an
# sg13g2_inv_1 on its clock, and the tree builder hangs that inverter on a
# leaf like a register. Its delay and the clock pad's slower fall come on top
# of the leaf's arrival: run 25vs's sign-off found u_raw3's neg_addr[7], an
# SRAM address register clocked on the falling edge, at 4.226 ns against the
# core clock's register mean of 3.449 ns at the slow corner (0.777 ns, the
# port-register skew limit is 0.5 ns). An inverter whose output edge arrives
# more than 0.25 ns after the mean is moved to the net of the same tree,
# within 250 um and under the fanout limit of 8, whose arrival brings it
# nearest the mean, when that gains at least 0.05 ns.
set ::orx_inverter_late_ns 0.25
set ::orx_inverter_reach_um 250.0

proc orx_tree_root {name} {
  if {[regsub {^clkbuf_(leaf_[0-9]+|[0-9]+_[0-9]+_[0-9]+)_} $name "" root]} {
    return $root
  }
  return ""
}

proc orx_rehang_clock_inverters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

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
    utl::error ORX 940 "clock_inverters: only $count core clock registers with an arrival"
  }
  set mean [expr {$sum / $count}]
  # An inverter's rising output, the registers' active edge, comes from the
  # clock's fall
  # (the clock object gives it in seconds, arrivals come in ns)
  set fall [expr {[[get_clocks core_clk] time fall] * 1e9}]
  if {$fall <= 0.0 || $fall >= [get_property [get_clocks core_clk] period]} {
    utl::error ORX 941 "clock_inverters: core_clk falls at $fall ns"
  }

  # Nets of the tree with room for one more load
  set nets {}
  foreach inst [$block getInsts] {
    set root [orx_tree_root [$inst getName]]
    if {$root eq ""} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 7} continue
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$arrival eq ""} continue
    lassign [$inst getLocation] x y
    lappend nets [list $net $x $y $arrival $root]
  }

  set moved 0
  set seen 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_inv_*" [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    # Input on a net of the tree, output to register clock pins only
    set driver ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set root [orx_tree_root [$driver getName]]
    if {$root eq ""} continue
    set registers 0
    set others 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } else {
        incr others
      }
    }
    if {!$registers || $others} continue
    incr seen
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    set from [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    if {$arrival eq "" || $from eq ""} continue
    set arrival [expr {$arrival - $fall}]
    set late [expr {$arrival - $mean}]
    if {$late <= $::orx_inverter_late_ns} continue

    lassign [$inst getLocation] px py
    set best {}
    foreach candidate $nets {
      lassign $candidate net x y net_arrival net_root
      if {$net_root ne $root || $net eq $in_net} continue
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$distance > $::orx_inverter_reach_um} continue
      set predicted [expr {$arrival - ($from - $net_arrival)}]
      set cost [expr {abs($predicted - $mean) + $distance / 1000.0}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost $distance $predicted]
      }
    }
    if {$best eq ""} continue
    lassign $best net cost distance predicted
    if {abs($predicted - $mean) > $late - 0.05} continue
    $input disconnect
    $input connect $net
    incr moved
    # The new net has one load more
    set index [lsearch -index 0 $nets $net]
    if {$index >= 0} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {$loads > 7} { set nets [lreplace $nets $index $index] }
    }
    utl::report [format "Clock inverter %s moved from %s to %s (%.1f um): edge %.3f ns, predicted %.3f, register mean %.3f" \
      [$inst getName] [$in_net getName] [$net getName] $distance $arrival $predicted $mean]
  }
  utl::report "Clock inverters of falling-edge registers: $seen, moved $moved"
  return $moved
}
