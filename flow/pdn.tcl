# ----------------------------------------------------------------------
# pdn.tcl  Core ring, mesh and SRAM straps
# ----------------------------------------------------------------------
# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# The ring sits in the band between the pads and the core and is joined to
# the twelve core supply pads. The straps stop at the keep-out's obstructions.
# The rails of the strap-free net in the 40 um channels beside the macro
# columns are fed from the ring alone and carry the macros' edge current, so
# the ring is 12 um wide for the cuts of its Metal1 stacks (run27_eco2: 0.2645
# mA on 24 cuts, 1.09 of 70% of the Via1 to Via3 limit).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 3.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The TopMetal1 straps' offset keeps every strap clear of the SRAM macros'
# west and east edges (orx_tm1_offset): in run 25v a VSS strap straddled the
# east macros' east edge at x = 2,796.2 um, where the macro grid's Metal5 strap
# ran out to the strap and met the stacked vias of the rows' Metal1 rails
# beside the macro (M5.b, TV1.a and TV1.b in the DRC back deck).
proc orx_tm1_offset {width pitch spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  if {![llength $edges]} {
    utl::error ORX 930 "pdn: no macro placed before the grid"
  }
  # VSS and VDD straps alternate every half pitch; the offset is the first
  # strap's centre from the core's west edge, scanned in 0.1 um steps
  set half [expr {$pitch / 2.0}]
  set best_offset {}
  set best_clearance -1
  for {set step 0} {$step < int($half * 10)} {incr step} {
    set offset [expr {$width / 2.0 + 0.5 + $step / 10.0}]
    set clearance 1e9
    foreach edge $edges {
      set phase [expr {fmod($edge - $x0 - $offset + 1000 * $half, $half)}]
      set distance [expr {min($phase, $half - $phase) - $width / 2.0}]
      set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $best_clearance} {
      set best_clearance $clearance
      set best_offset $offset
    }
  }
  if {$best_clearance < 2.0} {
    utl::error ORX 931 [format "pdn: no TopMetal1 offset keeps the straps 2 um off the macro edges (best %.2f um)" $best_clearance]
  }
  utl::report [format "TopMetal1 strap offset %.1f um: %.2f um clear of %d macro edges" \
    $best_offset $best_clearance [llength $edges]]
  return $best_offset
}
set tm1_offset [orx_tm1_offset 10.0 75.6 27.8]
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -spacing 27.8 \
  -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 75.6 -spacing 27.8 \
  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# Metal5 straps cross the macro's Metal4 VDD!, VDDARRAY! and VSS! stripes
# and rise to the TopMetal1 straps. VDD! is short below y = 38.8 um and
# VDDARRAY! starts at 45.5 um, so VDD straps fall in both parts. The straps
# are 5 um wide for the cuts of the Via4 arrays on the macros' outer stripes
# (run27_eco2: 0.5257 mA on 36 cuts under 3 um straps, 1.44 of 70% of the limit).
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 5.0 -pitch 24.0 -spacing 7.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
