# Power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Metal5 carries only the landings between the Metal4 and TopMetal1 straps.
# Its straps are 1.0 um wide, centred between two reserved tracks (y = 1.68 k
# + 0.84), which leaves 0.24 um to a wire on either reserved track. The band
# period divides the partition pitch, so every channel holds one VDD and one
# VSS strap at the same place, and the grid generator adds no strap of its
# own there. The grid's offsets count from the core's lower edge to a strap's
# centre.
lassign $::env(TOP_M5_BANDS) vdd_band vss_band
set m5_width 1.0
set m5_pitch [expr {$::env(TOP_M5_PERIOD) * 1.68}]
set m5_offset [expr {fmod($vdd_band * 1.68 + 0.84 - fmod($core_bottom, $m5_pitch) + $m5_pitch, $m5_pitch)}]
set m5_spacing [expr {($vss_band - $vdd_band) * 1.68 - $m5_width}]

# TopMetal2 straps stay under 5 um wide, so the kit's wide-line spacing rule
# (TM2.bR) never applies to them.
set tm2_width 4.0
set tm2_pitch 30.24
set tm2_spacing [expr {$tm2_pitch / 2 - $tm2_width}]

# standard cell grid of the top's own rows, with its pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 0.50 -pitch 50.4 -spacing 24.7 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -spacing $m5_spacing -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -spacing 35.6 -offset 17.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing -offset 8.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps.
define_pdn_grid -name partitions -macro -cells eet_plane -orient R0 -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
