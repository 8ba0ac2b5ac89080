# A small chip around the top's abstract, for the trunk block setting
#
# The chip holds one tumut_eet, placed as its integrator would, with a clock
# port whose net, typed as clock, runs straight into the top's clk_core.
# LAYER names the layer of that net's wire: Metal4 for the good chip, Metal2
# for the bad one. The chip is written as NAME.odb and NAME.def in WORK.

set work $::env(WORK)
set name $::env(CHIP)
set layer_name $::env(LAYER)
foreach lef $::env(CHIP_LEFS) {
    read_lef $lef
}

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip $name]
$block setDefUnits $dbu

# A die 200 um larger than the top on each side, and one row of core sites
# along its lower edge, as a chip's pad ring would leave room for cells.
set top_master [$db findMaster tumut_eet]
if {$top_master eq "NULL"} {
    error "trunk_blocks: no tumut_eet among the LEFs"
}
set margin [expr {200 * $dbu}]
set die_w [expr {[$top_master getWidth] + 2 * $margin}]
set die_h [expr {[$top_master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_w $die_h]
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
if {$site eq "NULL"} {
    foreach lib [$db getLibs] {
        set site [$lib findSite CoreSite]
        if {$site ne "NULL"} break
    }
}
odb::dbRow_create $block ROW_0 $site [expr {10 * $dbu}] [expr {10 * $dbu}] R0 HORIZONTAL 100 [$site getWidth]

# The top at an offset that is a multiple of the 1.68 um period of the
# reserved Metal5 tracks, so that its tracks lie on the chip's.
set period [expr {round(1.68 * $dbu)}]
set x0 [expr {($margin / $period) * $period}]
set y0 [expr {($margin / $period) * $period}]
set inst [odb::dbInst_create $block $top_master u_tumut_eet]
$inst setOrient R0
$inst setLocation $x0 $y0
$inst setPlacementStatus FIRM

# The top's clk_core pin, where the chip's clock arrives.
set iterm [$inst findITerm clk_core]
set pin_box ""
foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
        set pin_box $box
    }
}
set pin_y [expr {$y0 + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_x [expr {$x0 + [$pin_box xMin]}]

# The clock port on Metal5 at the die's left edge, level with the pin, and
# its net, typed as clock, into the top's clk_core.
set net [odb::dbNet_create $block chip_clk]
$net setSigType CLOCK
set bterm [odb::dbBTerm_create $net chip_clk]
$bterm setIoType INPUT
$bterm setSigType CLOCK
set bpin [odb::dbBPin_create $bterm]
set metal5 [$tech findLayer Metal5]
set half [expr {[$metal5 getWidth] / 2}]
odb::dbBox_create $bpin $metal5 0 [expr {$pin_y - $half}] $dbu [expr {$pin_y + $half}]
$bpin setPlacementStatus FIRM
$iterm connect $net

# The net's wire from the port to the pin on the layer named.
set layer [$tech findLayer $layer_name]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$dbu / 2}] $pin_y
$encoder addPoint $pin_x $pin_y
$encoder end

puts [format "trunk_blocks: %s holds tumut_eet at (%.2f, %.2f), chip_clk on %s into its clk_core" \
    $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $layer_name]
write_db $work/$name.odb
write_def $work/$name.def
