# Line store SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the SRAMs by their master, in bank order
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 3} {
    error "macros: found [llength $srams] line store SRAMs, expected 3"
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]

# Spread the row evenly across the core, west to east in address order. The
# SRAMs stay in R0 so that their pins, all on the south edge, face the logic.
set width [[[lindex $srams 0] getMaster] getWidth]
set height [[[lindex $srams 0] getMaster] getHeight]
set site [expr {round(0.48 * $dbu)}]
set gap [expr {([$core dx] - 3 * $width) / 4}]

# Put the SRAM's origin on the 1.68 um period of the reserved Metal5 tracks,
# so that its supply straps land in free bands.
set period [expr {round(1.68 * $dbu)}]
set y [expr {(([$core yMax] - $height) / $period) * $period}]

set x [expr {[$core xMin] + $gap}]
foreach inst $srams {
    set x_site [expr {($x / $site) * $site}]
    $inst setOrient R0
    $inst setLocation $x_site $y
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at (%.2f, %.2f) R0" [$inst getName] [expr {$x_site / double($dbu)}] [expr {$y / double($dbu)}]]
    set x [expr {$x + $width + $gap}]
}

# Keep cells out of the gaps beside the SRAMs and above them, where they would
# have no routing to the logic band, and out of a halo under the pin edge so
# that every pin can be reached on Metal2.
set halo [expr {round(4.0 * $dbu)}]
set row_bottom [expr {$y - $halo}]
odb::dbBlockage_create $block [$core xMin] $row_bottom [$core xMax] [$core yMax]
puts [format "macros: placement blocked above y = %.2f" [expr {$row_bottom / double($dbu)}]]
