# ----------------------------------------------------------------------
# supply_mend.tcl  Supply pins of the cells kept with dont_touch
# ----------------------------------------------------------------------
# OpenROAD's global_connect passes over instances marked dont_touch, and the
# test-mode step of runs 25u and 25v marked its reset delay cells and the
# test_mode buffer before any global_connect had reached them: sign-off's
# grid check found their 62 supply pins on no net (run 25u), while their
# rails abut the followpins in the layout. flow/test_hold.tcl now connects
# them before marking them; this step mends a finished database of the
# earlier runs: the marks are lifted, global_connect runs with the
# database's own rules, the marks are set again, and every supply pin of the
# block must then be on a net.
#   ORX_IN, ORX_OUT: databases; ORX_MEND_SELFTEST=1 leaves out the
#   global_connect, and the step must then stop on its own check
read_db $::env(ORX_IN)
set block [ord::get_db_block]
proc orx_open_supply_pins {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}
set before [orx_open_supply_pins $block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
if {![info exists ::env(ORX_MEND_SELFTEST)] || $::env(ORX_MEND_SELFTEST) ne "1"} {
  global_connect
}
foreach inst $kept { $inst setDoNotTouch 1 }
set after [orx_open_supply_pins $block]
utl::report "Supply mend: [llength $before] open supply pins before, [llength $after] after; [llength $kept] dont_touch cells"
if {[llength $after]} {
  utl::error ORX 930 "supply_mend: [llength $after] supply pins still on no net: [lrange $after 0 4]"
}
write_db $::env(ORX_OUT)
