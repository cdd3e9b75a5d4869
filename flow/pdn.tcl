# =============================================================================
# pdn.tcl: power grid on Metal1, Metal5 and TopMetal1
# =============================================================================

source flow/common.tcl
load_stage 2_3_scan

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# TopMetal1 straps are the block's supply pins. There is no ring, and
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $pdn_m5_width \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width \
    -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAM supply pins run upright on Metal4 along the pin edge. Metal5
# straps cross them there and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_pg_pins \
    -halo [list $halo_other $halo_other $halo_other $halo_other]
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_m5_width \
    -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so only the grid and the macros are checked
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_4_pdn
