# ----------------------------------------------------------------------
# sram_drivers.tcl  Drive strength at the SRAM data and control inputs
# ----------------------------------------------------------------------
# Run 24's sign-off found 10 slew misses at slow, all at SRAM A_BM pins (worst
# u_raw0's A_BM[29] at 0.750 ns against the macro's 0.5952 ns), each driven by
# an sg13g2_buf_1 of repair_design's fanout buffering across a long wire; the
# flow's estimate had them under its 10% slew margin. Buffers of drive 1 and 2
# that drive an SRAM input are swapped for drive 4, which has the same pins,
# ahead of the timing repair after the tree. Clock nets and cells marked
# dont_touch are left alone.
proc orx_size_sram_drivers {} {
  set block [ord::get_db_block]
  set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
  if {$buf4 eq "NULL"} {
    utl::error ORX 920 "sram_drivers: no sg13g2_buf_4 master"
  }
  set seen {}
  set swapped 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        if {[regexp {^sg13g2_buf_[12]$} [[$cell getMaster] getName]] && ![$cell isDoNotTouch]} {
          $cell swapMaster $buf4
          incr swapped
        }
      }
    }
  }
  if {$macros != 10} {
    utl::error ORX 921 "sram_drivers: $macros macros found, 10 expected"
  }
  utl::report "SRAM input drivers: [dict size $seen] cells, $swapped buffers of drive 1 or 2 swapped for sg13g2_buf_4"
  return $swapped
}

# ----------------------------------------------------------------------
# A buffer at each SRAM input whose slew on the routed wires is near the limit
# ----------------------------------------------------------------------
# For the ECO round, with sign-off's parasitics read at the slow corner. Run
# 27's sign-off found u_raw2's A_BM[63] at 0.644 ns against the macro's
# 0.5952 ns (its slow Liberty's max_transition), driven by an sg13g2_buf_4
# some 600 um away that also feeds two buffers; the drive swap above leaves
# such a net as it is. A pin over 85% of the limit (run 27: 2 pins, 0.531
# and 0.644 ns; 27 more lie between 0.447 and 0.494 ns) gets an sg13g2_buf_4 of
# its own just outside the macro edge that carries the pin; the old net's
# wires are removed for the route step of flow/eco.tcl. The timer read the
# same 0.644 ns as sign-off on run 27's parasitics.
set ::orx_sram_slew_limit 0.5952
set ::orx_sram_slew_share 0.85

proc orx_buffer_sram_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
  set threshold [expr {$::orx_sram_slew_limit * $::orx_sram_slew_share}]
  set inserted 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set slews {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      dict set slews [get_property $pin lib_pin_name] [get_property $pin slew_max]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {![dict exists $slews $pin_name]} {
        utl::error ORX 922 "sram_drivers: the timer has no pin [$inst getName]/$pin_name"
      }
      set slew [dict get $slews $pin_name]
      if {$slew eq "" || $slew <= $threshold} continue
      lassign [$iterm getAvgXY] ok px py
      # Just outside the edge nearest to the pin
      if {$py - [$box yMin] < [$box yMax] - $py} {
        set y [expr {[$box yMin] - 8 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 4 * $dbu}]
      }
      set name "sram_slew_buf_$inserted"
      while {[$block findInst $name] ne "NULL"} { append name _ }
      set buffer [odb::dbInst_create $block $buf4 $name]
      $buffer setLocation $px $y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $iterm connect $new_net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      utl::report [format "SRAM input %s/%s: slew %.3f ns, %s inserted" \
        [$inst getName] [[$iterm getMTerm] getName] $slew $name]
      incr inserted
    }
  }
  utl::report "SRAM inputs over [format %.3f $threshold] ns: $inserted buffers"
  return $inserted
}
