# ============================================================================
# power_grid.tcl  Supply grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on Metal1, straps on TopMetal1, which also carry the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4. Metal5 straps cross them, and
# the TopMetal1 straps of the core grid cross the Metal5 straps. The pitch
# puts straps of both nets over the periphery supply (VDD!) and the array
# supply (VDDARRAY!) in either orientation.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
    -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
