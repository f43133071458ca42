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
