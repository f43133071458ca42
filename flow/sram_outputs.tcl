# ----------------------------------------------------------------------
# sram_outputs.tcl  SRAM read registers at their macro's output pins
# ----------------------------------------------------------------------
# An SRAM read takes 6.84 ns from the clock pin to A_DOUT at the slow corner,
# and with the register's setup and the clock uncertainty about 1.06 ns of the
# 8.474 ns period is left for the wire to the bank's rdata register. Global
# placement puts those registers by the logic that reads them: run 25vs's
# worst read crossed four buffers and a detour round a macro stack (0.97 ns)
# and missed setup by 0.669 ns. Each register that an A_DOUT pin reaches,
# and the buffers between them, are moved next to the pin before the setup
# repair after placement, which then buffers the register's output towards
# its readers, with the whole period for that wire. A probe on run 26's tree
# (639 registers moved) took every SRAM read from -0.052 ns or more to
# +0.330 ns or more at the slow corner on the placement estimate.
set ::orx_sram_output_offset_um 25.0

proc orx_place_sram_outputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round($::orx_sram_output_offset_um * $dbu)}]
  set registers 0
  set buffers 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [$iterm getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      # Outside the macro's edge that holds the pin; legalization moves the
      # cells out of the keep-out
      if {abs($py - [$box yMin]) < abs($py - [$box yMax])} {
        set y [expr {[$box yMin] - $offset}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      set nets [list $net]
      for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach n $nets {
          foreach load [$n getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[$cell isFixed] || [$cell isDoNotTouch]} continue
            set master [$cell getMaster]
            if {[$master isSequential]} {
              $cell setLocation $px $y
              incr registers
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
              $cell setLocation $px $y
              incr buffers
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
    }
  }
  if {$macros != 10 || $registers < 600} {
    utl::error ORX 950 "sram_outputs: $registers registers at the outputs of $macros macros (640 expected at 10)"
  }
  utl::report "SRAM output registers moved to their pins: $registers, with $buffers buffers"
  return $registers
}
