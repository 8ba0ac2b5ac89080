# Database of the changed partition, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# The start's routing layers, which a DEF does not carry
set block [ord::get_db_block]
source $::env(LAYER_SETTINGS)

# antennas on the spliced wires, the branches' nets with all their pins
set violations [check_antennas]
if {$violations > 0} {
    error "metal change: $violations nets break the antenna rule"
}
write_db $::env(DESIGN_ODB)
