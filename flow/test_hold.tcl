# ----------------------------------------------------------------------
# test_hold.tcl  Hold of the test modes after the clock tree
# ----------------------------------------------------------------------
# The flow times the functional mode only. In shift and capture the sample and
# ring domains run on core_clk through their clock muxes, so the crossings
# between them and the core, which func.sdc takes as asynchronous, are timed
# on one clock, with the muxes' delay between the two trees (an STA probe on
# run 19 with sign-off's parasitics: -0.413 ns at slow from u_ring.update_toggle
# and u_ring.held into u_seq, in both modes), and the sample port's inputs
# meet the intake registers behind the intake's clock mux (run 19: -3.3 ns).
# This step reads the database after the tree in a session of its own with
# capture.sdc, whose case analysis is also that of shift for these paths,
# repairs hold alone, places the new cells and writes the database back.
# A crossing keeps its bound of one core period in func (func.sdc), which a
# few delay cells do not approach. The margin is the flow's 0.1 ns: it
# applies to every hold path of the mode, and run 21's first try at 0.5 ns
# put 15,631 delay cells on paths that met hold already; at 0.1 ns a trial on
# run 20's tree added 45 cells, all on the crossings.
#   ORX_TEST_HOLD_IN, ORX_TEST_HOLD_OUT: databases; ORX_TEST_HOLD_THREADS
set_thread_count $::env(ORX_TEST_HOLD_THREADS)
set platform $::env(PLATFORM_DIR)
set kit_copy $::env(ORX_KIT_COPY)
set io_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $io_libs/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_copy/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $io_libs/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_db $::env(ORX_TEST_HOLD_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ORX_ROOT)/constraints/capture.sdc
source $::env(ORX_ROOT)/flow/scan_in_budget.tcl
source $::env(ORX_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_tiehi sg13g2_tielo}
estimate_parasitics -placement

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# ----------------------------------------------------------------------
# Reset delay in front of the test bypass
# ----------------------------------------------------------------------
# In shift and capture each domain's reset comes from its pad through the
# synchronizer's bypass (orx_reset_sync: test_mode ? rst_n : stage[1]) and the
# domain's reset tree, while the clock comes through the whole clock tree:
# run 17's capture removal missed by -2.524 ns on 7,203 endpoints. The delay
# goes on the bypass input alone, so that func, where the bypass is not
# selected, keeps its reset timing; recovery in the test modes has a 40 ns
# period. The bypass input is found from the synchronizer's second stage
# (orx_bypass_input below). Delay cells are added until
# the worst removal (min) slack through that input is 0.2 ns or better, at
# most 24 a domain.
set orx_delay_cell sg13g2_dlygate4sd3_1
proc orx_bypass_slack {pin_name} {
  set ends [find_timing_paths -path_delay min -through [get_pins [string map {[ \\[ ] \\]} $pin_name]] \
              -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error ORX 902 "test_hold: no timed path through $pin_name"
  }
  return [get_property [lindex $ends 0] slack]
}
# The bypass input: the gates after the second stage (within six levels)
# are searched for an input that leads back, through combinational cells
# alone, to one of the domain's reset pads; the first such input is the
# bypass, the pad's path into the test_mode ? rst_n : stage[1] selection.
proc orx_from_pad {net pads depth} {
  if {$depth > 6 || $net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[lsearch -exact $pads [$inst getName]] >= 0} { return 1 }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [orx_from_pad [$input getNet] $pads [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}
proc orx_bypass_input {second pads} {
  set front [list $second]
  for {set level 0} {$level < 6} {incr level} {
    set next {}
    foreach inst $front {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set gate [$load getInst]
          if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
          foreach input [$gate getITerms] {
            if {$input eq $load || ![$input isInputSignal]} continue
            if {[orx_from_pad [$input getNet] $pads 0]} {
              return [list $gate [[$input getMTerm] getName]]
            }
          }
          lappend next $gate
        }
      }
    }
    set front $next
  }
  return {}
}
set reset_cells 0
foreach {sync pads} {
  u_core.u_core_reset_sync {pad_rst_core_n}
  u_core.u_ring_reset_sync {pad_rst_ring_n}
  u_core.u_intake.u_smp_reset {pad_rst_smp_n pad_rst_core_n}
} {
  # the reader keeps the escaped name's brackets with a backslash
  set second [$block findInst "$sync.stage\[1\]\$_DFF_PN0_"]
  if {$second eq "NULL"} {
    set second [$block findInst "$sync.stage\\\[1\\\]\$_DFF_PN0_"]
  }
  if {$second eq "NULL"} {
    utl::error ORX 903 "test_hold: no second stage register in $sync"
  }
  set bypass [orx_bypass_input $second $pads]
  if {$bypass eq {}} {
    utl::error ORX 904 "test_hold: $sync: no bypass input found after [$second getName]"
  }
  lassign $bypass inst term
  set pin "[$inst getName]/$term"
  set slack [orx_bypass_slack $pin]
  utl::report "Reset bypass $pin: removal slack [format %.3f $slack] ns before"
  set count 0
  while {$slack < 0.2} {
    if {$count == 24} {
      utl::error ORX 905 "test_hold: $sync still at [format %.3f $slack] ns after $count delay cells"
    }
    set loc [$inst getLocation]
    set name "test_reset_delay_[string map {. _} $sync]_$count"
    insert_buffer -buffer_cell $orx_delay_cell -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
      -buffer_name $name -net_name ${name}_net \
      -location [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]]
    incr count
    estimate_parasitics -placement
    set slack [orx_bypass_slack $pin]
  }
  utl::report "Reset bypass $pin: $count delay cells, removal slack [format %.3f $slack] ns"
  incr reset_cells $count
}
utl::report "Test-mode reset delay: $reset_cells cells"

# ----------------------------------------------------------------------
# Reset delay in front of the synchronizers' own registers
# ----------------------------------------------------------------------
# Each synchronizer's own stage registers take their domain's raw pad reset
# (asynchronous assertion), so in capture their removal is timed from the pad
# against the whole clock tree. In run 24 the hold repair below put that
# delay on the pad's own net, which rst_core_n shares with the sample
# domain's synchronizer (reset by rst_core_n and rst_smp_n): there the func
# bound of 8 ns from the reset pads (func.sdc) was then missed (-0.06 ns at
# slow on u_smp_reset.stage[0], an STA probe on run 24's database after this
# step), the global route's repair sped those cells up again (hold63721 from
# dlygate4sd3_1 to buf_1, hold63614 to buf_4), and sign-off found capture
# removal at -1.029 ns on u_core_reset_sync.stage[0] and [1]. The delay goes
# here on the stage registers' reset pins alone, up to a removal slack of
# 0.2 ns, so that the repair below finds nothing left on the pads' nets.
proc orx_stage_slack {pins} {
  set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error ORX 907 "test_hold: no timed removal path to [get_full_name [lindex $pins 0]]"
  }
  return [get_property [lindex $ends 0] slack]
}
set stage_cells 0
foreach sync {u_core.u_core_reset_sync u_core.u_ring_reset_sync u_core.u_intake.u_smp_reset} {
  # the stage registers' reset pins, grouped by the net that drives them
  set by_net {}
  foreach inst [$block getInsts] {
    if {[string first "$sync.stage" [$inst getName]] != 0} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend by_net [[$iterm getNet] getName] $inst
  }
  if {[dict size $by_net] == 0} {
    utl::error ORX 908 "test_hold: no stage register with a reset pin in $sync"
  }
  set group 0
  dict for {net insts} $by_net {
    # one get_pins a pin: the database keeps the escaped names' backslashes,
    # which get_pins reads as escapes only in a single pattern (a list of
    # them is quoted again and matches nothing); a name without them gets
    # them added
    set pins {}
    foreach inst $insts {
      set n [$inst getName]
      if {[string first "\\\[" $n] < 0} { set n [string map {[ \\[ ] \\]} $n] }
      lappend pins {*}[get_pins "$n/RESET_B"]
    }
    if {[llength $pins] != [llength $insts]} {
      utl::error ORX 910 "test_hold: $sync: [llength $pins] of [llength $insts] stage reset pins found"
    }
    set slack [orx_stage_slack $pins]
    utl::report "Stage reset $sync ([llength $insts] pins on $net): removal slack [format %.3f $slack] ns before"
    set count 0
    while {$slack < 0.2} {
      if {$count == 24} {
        utl::error ORX 909 "test_hold: $sync stage still at [format %.3f $slack] ns after $count delay cells"
      }
      set loc [[lindex $insts 0] getLocation]
      set name "test_stage_delay_[string map {. _} $sync]_${group}_$count"
      insert_buffer -buffer_cell $orx_delay_cell -load_pins $pins \
        -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]]
      incr count
      estimate_parasitics -placement
      set slack [orx_stage_slack $pins]
    }
    utl::report "Stage reset $sync: $count delay cells, removal slack [format %.3f $slack] ns"
    incr stage_cells $count
    incr group
  }
}
utl::report "Synchronizer stage reset delay: $stage_cells cells"

# ----------------------------------------------------------------------
# Buffer at the test_mode pad
# ----------------------------------------------------------------------
# test_mode reaches the clock and reset muxes and the scan-out gates across
# the die straight from the pad (run 21's sign-off: 1.927 ns of transition at
# pad_test_mode/p2c at slow, against the pad's 1.2 ns). One strong buffer in
# the core rows nearest the pad drives the net instead.
set tm_iterm [[$block findInst pad_test_mode] findITerm p2c]
set tm_net [$tm_iterm getNet]
set tm_box [$tm_iterm getBBox]
set core [$block getCoreArea]
set tm_x [expr {min(max(([$tm_box xMin] + [$tm_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
set tm_y [expr {min(max(([$tm_box yMin] + [$tm_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
set tm_loads [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} [$tm_net getName]]] \
                -filter "direction == input"]
utl::report "test_mode pad net [$tm_net getName]: [llength $tm_loads] loads"
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $tm_loads \
  -buffer_name test_mode_pad_buffer -net_name test_mode_buffered \
  -location [list [ord::dbu_to_microns $tm_x] [ord::dbu_to_microns $tm_y]]
# insert_buffer appends a number to the names given
set tm_masters [lmap iterm [[$tm_iterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
if {[lsort $tm_masters] ne [lsort {sg13g2_IOPadIn sg13g2_buf_16}]} {
  utl::error ORX 906 "test_hold: the test_mode pad does not drive its buffer alone ($tm_masters)"
}
estimate_parasitics -placement

report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.1 -skip_buffer_removal -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
utl::report "Test-mode hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

# Only the new cells move in legalization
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
check_placement -verbose

# The reset delay cells and the test_mode buffer are kept as placed here: the
# later repairs time func alone, where these paths have room, and would size
# them down again. global_connect passes over dont_touch cells (runs 25u and
# 25v left their 62 supply pins on no net), so the supply pins are joined
# first.
global_connect
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^(test_reset_delay_|test_stage_delay_|test_mode_pad_buffer)} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != $reset_cells + $stage_cells + 1} {
  utl::error ORX 911 "test_hold: $kept cells marked dont_touch, [expr {$reset_cells + $stage_cells + 1}] expected"
}
utl::report "Test-mode reset and test_mode cells marked dont_touch: $kept"
write_db $::env(ORX_TEST_HOLD_OUT)
