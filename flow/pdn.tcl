# ============================================================================
# pdn.tcl  Power grid of the tbs block
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# TopMetal1 straps carry the supply across the block and are its supply
# pins. They take the rails on Metal1 directly, which leaves Metal2 to
# Metal5 to the signals between them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, VDD! only
# over the 40 um or so next to the pin edge. Metal5 straps of each net every
# 20 um cross all of them, and the TopMetal1 straps above take the Metal5
# straps.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
