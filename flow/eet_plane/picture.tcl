# Routed layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(DEF)

# Show the signal layers and the cells. Fill cells and the supply layers
# above Metal5 stay hidden, so that the wiring can be seen through them.
set options {}
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Instances/Physical/Fill cell" false}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
