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
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -spacing 27.8 \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 75.6 -spacing 27.8 \
  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------
# Metal5 straps cross the macro's Metal4 VDD!, VDDARRAY! and VSS! stripes
# and rise to the TopMetal1 straps. VDD! is short below y = 38.8 um and
# VDDARRAY! starts at 45.5 um, so VDD straps fall in both parts.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -spacing 9.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
