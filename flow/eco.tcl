# ----------------------------------------------------------------------
# eco.tcl  Timing repair round on the routed database
# ----------------------------------------------------------------------
# ORX_ECO_STEP clock: sign-off's typical parasitics and the functional SDC;
# the clock pins that sign-off's report names, and every clock pin over 90%
# of the slew limit at typical, are mended (flow/clock_eco.tcl), since the
# check 'clocks' reads slew at the typical corner.
# ORX_ECO_STEP repair: sign-off's parasitics at both corners and one mode's
# SDC; cells are resized and buffered, and the wires of every net whose pins
# changed are removed. One repair step runs for each mode, since a session
# holds one SDC. ORX_ECO_STEP route: those nets are routed again.
set_thread_count $::env(ORX_ECO_THREADS)
set platform $::env(PLATFORM_DIR)
set kit_copy $::env(ORX_KIT_COPY)
set io_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Corners
if {$::env(ORX_ECO_STEP) eq "clock"} {
  define_corners typ
  read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -corner typ $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -corner typ $io_libs/sg13g2_io_typ_1p2V_3p3V_25C.lib
} else {
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner slow $io_libs/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty -corner fast $io_libs/sg13g2_io_fast_1p32V_3p6V_m40C.lib
}
read_db $::env(ORX_ECO_IN)
set block [ord::get_db_block]

if {$::env(ORX_ECO_STEP) eq "clock"} {
  set ::clock_tree_built 1
  source $::env(ORX_ECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner typ $::env(ORX_ECO_SPEF)/typ_1p20V_25C.spef
  remove_fillers
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  source $::env(ORX_ROOT)/flow/clock_eco.tcl
  # The sweep reads every pin before any net changes; the report's pins
  # follow (their slew nets are split by then)
  orx_clock_slew_sweep 0.150 0.9
  orx_clock_eco $::env(ORX_ECO_CLOCK)
  # Only the new buffers move in legalization
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
} elseif {$::env(ORX_ECO_STEP) eq "repair"} {
  set ::clock_tree_built 1
  source $::env(ORX_ECO_SDC)
  if {[file tail $::env(ORX_ECO_SDC)] in {shift.sdc capture.sdc}} {
    source $::env(ORX_ROOT)/flow/scan_in_budget.tcl
  }
  source $::env(ORX_ROOT)/flow/set_rc.tcl
  set_propagated_clock [all_clocks]
  set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_tiehi sg13g2_tielo}
  read_spef -corner slow $::env(ORX_ECO_SPEF)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ORX_ECO_SPEF)/fast_1p32V_m40C.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Every instance as it stands, with the nets on its pins, since pin swaps
  # change the nets alone
  proc instance_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
  }

  remove_fillers
  if {$::env(ORX_ECO_SETUP)} {
    # SRAM inputs whose slew on sign-off's wires is near the macro's limit
    source $::env(ORX_ROOT)/flow/sram_drivers.tcl
    orx_buffer_sram_inputs
    repair_design -verbose
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100 -verbose
  }
  repair_timing -hold -hold_margin 0.03 -skip_buffer_removal -verbose

  # The new nets have no extracted parasitics, so the repairs saw them without
  # wires: the round on run25vs left an ECO buffer at 430.8 fF against 300 fF
  # and a 2.864 ns slew behind it. Slew and load are repaired on the placement
  # estimate, with 20% to spare.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  # That repair buffered SRAM inputs with sg13g2_buf_1 (run26_eco: A_BM
  # slews of two macros over the macro's limit at sign-off); drives 1 and 2
  # at SRAM inputs become drive 4, as after the global route
  source $::env(ORX_ROOT)/flow/sram_drivers.tcl
  orx_size_sram_drivers

  # Only new and changed cells move in legalization
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of the nets whose pins changed: every net of a new, moved or
  # resized instance; of an instance that stayed where and what it was, only
  # the nets of the pins that changed nets, the net before and the net after.
  # The whole instance's nets were taken before, so that a load moved to a
  # repair buffer's net also gave up the wires of its output and its other
  # inputs (run37_eco's first start: 3,053 nets to route again after the
  # functional step).
  set touched {}
  proc touch_net {block name} {
    if {$name eq ""} return
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched $name $net }
  }
  set now {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [instance_state $inst]
    dict set now $name 1
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    lassign $state location master nets
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_location old_master old_nets
      if {$old_location eq $location && $old_master eq $master} {
        foreach old $old_nets new $nets {
          if {$old ne $new} { touch_net $block $old; touch_net $block $new }
        }
        continue
      }
      foreach old $old_nets { touch_net $block $old }
    }
    foreach new $nets { touch_net $block $new }
  }
  # Removed instances leave their nets with wires to pins that are gone
  dict for {name state} $before {
    if {![dict exists $now $name]} { foreach old [lindex $state 2] { touch_net $block $old } }
  }
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::report "ECO repair: [dict size $::touched] nets to route again"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
} else {
  source $::env(ORX_ROOT)/flow/port_pins.tcl
  source $::env(FASTROUTE_TCL)
  # The capacity that flow/fastroute.tcl holds back for the first route is
  # given to the ECO's few thousand nets: with it held back, the incremental
  # route sent est1's SRAM inputs round the macro's corner (run27_eco:
  # A_DIN[33] from 0.107 to 0.397 pF, slews of 1.3 to 1.5 ns at slow). A
  # probe of this step on run27_eco's repaired database gave net54829's guides
  # a span of 1,058 um with these adjustments and 317 um with the lower ones,
  # and all 2,925 nets' spans 547,531 and 535,709 um.
  set_global_routing_layer_adjustment Metal2 0.1
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.05
  global_route -start_incremental

  # Signal nets without wires are made known to the incremental router by
  # creating them anew inside its window, pins moved over: the router in a
  # fresh session takes in no net that was left without wires in an earlier
  # one (run 15 left 315 nets from the repair session without guides or
  # wires, also with a pin reconnected; a probe on run 15's database then
  # routed all 315 this way).
  # The test-mode reset delay cells are kept with dont_touch, which bars
  # their pins from being moved over (ODB-0370 in run32_eco, on a net whose
  # driver the capture round had resized)
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend kept $inst; $inst setDoNotTouch 0 }
  }
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getBTerms]]} {
      utl::error FLW 990 "Port net [$net getName] has no wires after the repair."
    }
    set name [$net getName]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    foreach iterm $iterms { $iterm connect $net }
    incr open
  }
  foreach inst $kept { $inst setDoNotTouch 1 }
  utl::report "ECO route: $open nets"
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1
  # 10% to spare: the round on run25vs left one net at 203.8 against 200.
  # On a detailed route the repair takes one iteration (GRT-0121), and the
  # route after it can break a rule again (run26_eco: one net at 253 against
  # 200 after 16 diodes and the second route), so repair and route alternate
  # while check_antennas counts a violation, three times at most. The
  # repair's own return value is no count: in run27_eco it stayed true after
  # the repair found no violation, and one route more was run.
  set antenna_rounds 0
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_route -droute_end_iter 64 -verbose 1
  while {[check_antennas]} {
    if {[incr antenna_rounds] >= 3} {
      utl::warn FLW 991 "ECO route: antenna violations left after three repair rounds."
      break
    }
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route -droute_end_iter 64 -verbose 1
  }
  utl::report "ECO route: [expr {$antenna_rounds + 1}] antenna repair rounds"
  check_antennas
  remove_fillers
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  # global_connect passes over dont_touch cells (flow/supply_mend.tcl)
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend kept $inst; $inst setDoNotTouch 0 }
  }
  global_connect
  foreach inst $kept { $inst setDoNotTouch 1 }
}
write_db $::env(ORX_ECO_OUT)
