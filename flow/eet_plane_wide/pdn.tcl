# Power grid, wide-format derivative

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Metal5 straps are 1.0 um wide, centred between two reserved tracks (y =
# 1.68 k + 0.84), which leaves 0.24 um to a wire on either reserved track.
# VDD takes band 3 and VSS band 18 of every 30, so 25.2 um apart. The grid's
# offsets count from the core's lower edge to a strap's centre.
set m5_width 1.0
set m5_pitch 50.4
set m5_offset [expr {3 * 1.68 + 0.84 - fmod($core_bottom, $m5_pitch)}]
set m5_spacing [expr {15 * 1.68 - $m5_width}]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 0.50 -pitch 50.4 -spacing 24.7 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -spacing $m5_spacing -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -spacing 35.6 -offset 17.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the macro's Metal4 supply pins, every
# fourth free band. The macro's origin sits on the 1.68 um period.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -orient R0 \
    -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch 13.44 -spacing [expr {4 * 1.68 - $m5_width}] \
    -offset 0.84
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
