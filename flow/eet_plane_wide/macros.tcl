# Line store SRAMs and placement regions, wide-format derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set floorplan $::env(WIDE_FLOORPLAN)

# find the SRAMs by their master, in bank order
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 2} {
    error "macros: found [llength $srams] line store SRAMs, expected 2"
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]

set width [[[lindex $srams 0] getMaster] getWidth]
set height [[[lindex $srams 0] getMaster] getHeight]
set site [expr {round(0.48 * $dbu)}]

# Put the SRAMs' origins on the 1.68 um period of the reserved Metal5 tracks,
# against the north edge, in R0 so that their pins face the logic below.
set period [expr {round(1.68 * $dbu)}]
set y [expr {(([$core yMax] - $height) / $period) * $period}]

# corners: bank 0 in the north-west corner, bank 1 in the north-east, the
# full-height region between them. west: both from the west, 10 um apart,
# the full-height block to the east.
set gap [expr {round(10.0 * $dbu)}]
switch $floorplan {
    corners {
        set x0 [$core xMin]
        set x1 [expr {(([$core xMax] - $width) / $site) * $site}]
    }
    west {
        set x0 [$core xMin]
        set x1 [expr {(([$core xMin] + $width + $gap + $site - 1) / $site) * $site}]
    }
    default {
        error "macros: unknown floorplan $floorplan"
    }
}
foreach inst $srams x [list $x0 $x1] {
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at (%.2f, %.2f) R0" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Keep cells out of a halo of 4 um under each SRAM's pin edge, so that every
# pin can be reached on Metal2, and of 10 um beside it, where the supply
# straps turn down.
set halo [expr {round(4.0 * $dbu)}]
set side [expr {round(10.0 * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    set x_low [expr {max([$core xMin], [$box xMin] - $side)}]
    set x_high [expr {min([$core xMax], [$box xMax] + $side)}]
    odb::dbBlockage_create $block $x_low [expr {[$box yMin] - $halo}] $x_high [$core yMax]
}
set band_top [expr {$y - $halo}]
puts [format "macros: %s floorplan, cells under the SRAMs below y = %.2f" $floorplan [expr {$band_top / double($dbu)}]]

# Steer the units' registers by placement regions, each a box inside its
# zone sized to hold its registers at 45%. The placer closes a region to all
# other cells, so the boxes leave the rest of each zone to the logic between
# the registers, and the first global placement alone takes them: the hook
# after it removes them (spares_place.tcl).
proc region_add {block name zone anchor patterns} {
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
            continue
        }
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
                break
            }
        }
    }
    lassign $zone x_low y_low x_high y_high
    set box_area [expr {$area / 0.45}]
    switch $anchor {
        west  { set x_high [expr {min($x_high, $x_low + round($box_area / ($y_high - $y_low)))}] }
        east  { set x_low [expr {max($x_low, $x_high - round($box_area / ($y_high - $y_low)))}] }
        north { set y_low [expr {max($y_low, $y_high - round($box_area / ($x_high - $x_low)))}] }
        south { set y_high [expr {min($y_high, $y_low + round($box_area / ($x_high - $x_low)))}] }
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "macros: region %s, %d registers of %.0f um2 in (%.2f %.2f) (%.2f %.2f)" $name [llength $members] \
        [expr {$area / ($dbu * $dbu)}] [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
        [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

# Only registers carry their unit's name after synthesis.
set west_band [list [$core xMin] [$core yMin] [expr {$x0 + $width}] $band_top]
set input_registers {word_in* valid_in* inside_in* line_start_in* page_start_in* data_in*}
set output_registers {frame_* out_*}
set quad_east {}
for {set quad 8} {$quad < 16} {incr quad} {
    lappend quad_east "u_pulse_generator.g_level\\\[1\\\].g_quad\\\[$quad\\\].*"
}

switch $floorplan {
    corners {
        set east_band [list $x1 [$core yMin] [$core xMax] $band_top]
        set middle [list [expr {$x0 + $width + $side}] $band_top [expr {$x1 - $side}] [$core yMax]]
        region_add $block west_band $west_band west \
            [concat {u_registers.* u_line_store.g_bank\\\[0\\\].* u_line_store.[a-fh-z]*} $input_registers]
        region_add $block east_band $east_band west \
            [concat {u_line_store.g_bank\\\[1\\\].* u_pulse_generator.[a-fh-z]*} $quad_east $output_registers]
        region_add $block middle $middle north {u_window.* u_matcher.* u_pulse_generator.g_level*}
    }
    west {
        set band [list [$core xMin] [$core yMin] [expr {$x1 + $width}] $band_top]
        set east [list [expr {$x1 + $width + $side}] [$core yMin] [$core xMax] [$core yMax]]
        region_add $block band $band west [concat {u_registers.* u_line_store.* u_window.*} $input_registers]
        region_add $block east $east south [concat {u_matcher.* u_pulse_generator.*} $output_registers]
    }
}
