# Floorplan and scan check

# Load the layout named by CHECK_DESIGN: an .odb as it stands, or a DEF on the
# LEF files listed in CHECK_LEFS.
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $design
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]
set failures 0

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc verdict {name problems detail} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "check $name FAIL $detail"
        foreach problem [lrange $problems 0 9] {
            puts "  $problem"
        }
        if {[llength $problems] > 10} {
            puts "  and [expr {[llength $problems] - 10}] more"
        }
    } else {
        puts "check $name PASS $detail"
    }
}

proc skipped {name reason} {
    puts "check $name SKIPPED $reason"
}

# The flow's setting, or the given default where the flow has none.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# targets by level
switch -- $level {
    eet_plane {
        set targets {
            utilization 0.52
            top_layer Metal5
            west_pins {pixel_* config_* rst_core_n scan_en test_mode scan_in*}
            east_pins {out_* scan_out*}
            clock_pins {clk_core}
            chains 4
        }
    }
    tumut_eet {
        set targets {
            utilization {}
            top_layer TopMetal1
            west_pins {s_axis_* status_* rst_core_n rst_stream_n scan_en test_mode scan_in*}
            east_pins {beam_* scan_out*}
            clock_pins {clk_core clk_stream}
            chains 4
        }
    }
    default {
        error "floorplan check: no targets for $level"
    }
}
set longest_chain 700
# The wide-format derivative names its SRAM, their count and a keep-out
# round each SRAM in place of the one over the whole row.
set sram_master [expr {[info exists ::env(FLOORPLAN_SRAM)] ? $::env(FLOORPLAN_SRAM) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set sram_count [expr {[info exists ::env(FLOORPLAN_SRAM_COUNT)] ? $::env(FLOORPLAN_SRAM_COUNT) : 3}]
set sram_keepout [expr {[info exists ::env(FLOORPLAN_KEEPOUT)] ? $::env(FLOORPLAN_KEEPOUT) : "row"}]
set partition_master eet_plane
set reserved_period [dbu 1.68]
puts "floorplan check: $level from $design"

# settings against the database
set problems {}
if {[info exists ::env(DIE_AREA)]} {
    set expected [lmap value $::env(DIE_AREA) { dbu $value }]
    set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$expected ne $found} { lappend problems "die [lmap v $found {um $v}] against DIE_AREA $::env(DIE_AREA)" }
}
if {[info exists ::env(CORE_AREA)]} {
    set expected [lmap value $::env(CORE_AREA) { dbu $value }]
    set found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    if {$expected ne $found} { lappend problems "core [lmap v $found {um $v}] against CORE_AREA $::env(CORE_AREA)" }
}
verdict outline $problems [format "die %.2f x %.2f um, ratio %.2f" [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]]

# utilization: standard cells over the core less the macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} { incr unplaced }
    }
}
# A trial layout counts the cells still to come (PLANNED_AREA, um2).
set planned_area [expr {[info exists ::env(PLANNED_AREA)] && $::env(PLANNED_AREA) ne "" ? $::env(PLANNED_AREA) : 0.0}]
set cell_area [expr {$cell_area + $planned_area}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set target [dict get $targets utilization]
set problems {}
if {$unplaced} { lappend problems "$unplaced standard cells are not placed" }
if {$target eq ""} {
    set detail [format "%.1f %% (no target at this level)" [expr {100 * $utilization}]]
} elseif {$routed} {
    # The core is the whole number of rows that comes nearest the target
    # once routed, so one row more or less must not come nearer. A row more
    # that would take the die over its locked area is no choice.
    set row_area [expr {[um [$core dx]] * 3.78}]
    set area_limit [setting FLOORPLAN_DIE_AREA_LIMIT 1037100]
    set capped 0
    foreach rows {-1 1} {
        if {$area_limit ne "" && [um [$die dx]] * ([um [$die dy]] + $rows * 3.78) > $area_limit} {
            set capped 1
            continue
        }
        set other [expr {$cell_area / ($free_area + $rows * $row_area)}]
        if {abs($other - $target) < abs($utilization - $target)} {
            lappend problems [format "%.1f %% routed, and %+d row would give %.1f %%, nearer %.0f %%" \
                [expr {100 * $utilization}] $rows [expr {100 * $other}] [expr {100 * $target}]]
        }
    }
    set detail [format "%.1f %% routed (%.0f um2 of cells%s), target %.0f %% to the nearest row%s" [expr {100 * $utilization}] \
        $cell_area [expr {$planned_area > 0 ? [format ", %.0f um2 of them planned" $planned_area] : ""}] [expr {100 * $target}] \
        [expr {$capped ? [format " within the die area limit of %.0f um2" $area_limit] : ""}]]
} else {
    # Before routing the tree and repairs are still to come, so only an
    # excess counts.
    if {$utilization > $target + 0.01} { lappend problems [format "%.1f %% before routing, above the target of %.0f %%" [expr {100 * $utilization}] [expr {100 * $target}]] }
    set detail [format "%.1f %% before routing, target %.0f %% once routed" [expr {100 * $utilization}] [expr {100 * $target}]]
}
verdict utilization $problems $detail

# A box by its placed corners, in database units.
proc inst_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# the standard cells, for the keep-out checks
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    lappend cells [list [$inst getName] [inst_box $inst]]
}

proc cells_in {box} {
    global cells
    set found {}
    foreach cell $cells {
        if {[overlaps [lindex $cell 1] $box]} { lappend found [lindex $cell 0] }
    }
    return $found
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

if {$level eq "eet_plane"} {
    # SRAMs: R0 in one row on the north edge, in name order from west to east
    set srams [lsort -dictionary -index 0 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        list [$inst getName] $inst
    }]]
    set problems {}
    if {[llength $srams] != $sram_count} { lappend problems "[llength $srams] SRAMs, expected $sram_count" }
    set row_y {}
    set last_x -1
    foreach entry $srams {
        lassign $entry name inst
        lassign [inst_box $inst] x1 y1 x2 y2
        if {[$inst getOrient] ne "R0"} { lappend problems "$name is [$inst getOrient], not R0" }
        lappend row_y $y1
        if {[$core yMax] - $y2 > [dbu 3.78]} { lappend problems [format "%s ends %.2f um below the core's north edge" $name [um [expr {[$core yMax] - $y2}]]] }
        if {$x1 <= $last_x} { lappend problems "$name is not east of the SRAM before it" }
        set last_x $x1

        # every signal pin on the placed south edge
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    set placed_centre [expr {[$inst getOrient] in {R0 MY} ? $y1 + $centre : $y2 - $centre}]
                    if {$placed_centre - $y1 > [dbu 1.0]} {
                        lappend problems "$name/[$mterm getName] faces away from the south edge"
                    }
                }
            }
        }
    }
    if {[llength [lsort -unique $row_y]] > 1} { lappend problems "the SRAMs are not in one row" }
    verdict macro_orientation $problems "[llength $srams] SRAMs of $sram_master, R0, north edge, pins south"

    # keep-out: no cell between the SRAM row and the north edge, nor within
    # 4 um of the pin edge
    set problems {}
    if {[llength $srams] && $sram_keepout eq "macros"} {
        foreach entry $srams {
            lassign [inst_box [lindex $entry 1]] x1 y1 x2 y2
            set keepout [list [expr {$x1 - [dbu 10.0]}] [expr {$y1 - [dbu 4.0]}] [expr {$x2 + [dbu 10.0]}] [$core yMax]]
            foreach name [cells_in $keepout] { lappend problems "$name lies in the keep-out of [lindex $entry 0]" }
        }
        verdict keepout $problems "4.0 um below each SRAM, 10.0 um beside it and all above it"
    } else {
        if {[llength $srams]} {
            set bottom [lindex [lsort -integer $row_y] 0]
            set keepout [list [$core xMin] [expr {$bottom - [dbu 4.0]}] [$core xMax] [$core yMax]]
            foreach name [cells_in $keepout] { lappend problems "$name lies in the SRAM keep-out" }
        }
        verdict keepout $problems "4.0 um below the SRAM row and all above it"
    }
}

if {$level eq "tumut_eet"} {
    # partitions: R0, one column, stacked c, m, y, k from north to south
    set order {u_plane_c u_plane_m u_plane_y u_plane_k}
    set step [dbu 15.12]
    set channel_limit [dbu 40.0]
    set planes {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_master} { dict set planes [$inst getName] $inst }
    }
    set problems {}
    if {[lsort [dict keys $planes]] ne [lsort $order]} { lappend problems "partitions [dict keys $planes], expected $order" }
    set channels {}
    set previous {}
    foreach name $order {
        if {![dict exists $planes $name]} continue
        set inst [dict get $planes $name]
        lassign [inst_box $inst] x1 y1 x2 y2
        if {[$inst getOrient] ne "R0"} { lappend problems "$name is [$inst getOrient], not R0" }
        if {($y1 - [$die yMin]) % $step} { lappend problems [format "%s at y = %.2f, no multiple of 15.12 um" $name [um $y1]] }
        if {[llength $previous]} {
            lassign $previous above_name above_x above_y
            if {$x1 != $above_x} { lappend problems "$name is not in the column of $above_name" }
            set channel [expr {$above_y - $y2}]
            lappend channels [format "%.2f" [um $channel]]
            if {$channel < 0} { lappend problems "$name is not south of $above_name" }
            if {$channel > $channel_limit} { lappend problems [format "channel of %.2f um between %s and %s" [um $channel] $above_name $name] }
        }
        set previous [list $name $x1 $y1]
    }
    verdict macro_orientation $problems "[dict size $planes] partitions R0 stacked c, m, y, k"
    verdict channels [lmap text $problems { if {[string match "channel*" $text]} { set text } else continue }] "widths $channels um, at most 40"

    # keep-out: the partition halos of the flow
    set halo_x [dbu [setting TOP_HALO_X 10.08]]
    set halo_y [dbu [setting TOP_HALO_Y 3.78]]
    set problems {}
    dict for {name inst} $planes {
        lassign [inst_box $inst] x1 y1 x2 y2
        foreach cell [cells_in [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]] {
            lappend problems "$cell lies in the halo of $name"
        }
    }
    verdict keepout $problems "halos [um $halo_x] um west and east, [um $halo_y] um north and south"
}

# pins: side and layer
proc pin_side {box} {
    global die
    lassign $box x1 y1 x2 y2
    if {$x1 == [$die xMin]} { return west }
    if {$x2 == [$die xMax]} { return east }
    if {$y1 == [$die yMin]} { return south }
    if {$y2 == [$die yMax]} { return north }
    return inside
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set problems {}
set counts {west 0 east 0 clock 0}
set clock_pins [dict get $targets clock_pins]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {![llength $boxes]} {
        lappend problems "$name has no pin shape"
        continue
    }
    foreach entry $boxes {
        lassign $entry layer box
        set side [pin_side $box]
        if {$name in $clock_pins} {
            dict incr counts clock
            if {$side ne "west"} { lappend problems "$name on the $side edge, expected west" }
            if {$layer ni {Metal4 Metal5}} { lappend problems "$name on $layer, expected Metal4 or Metal5" }
            # a Metal5 clock pin must keep to a free track
            lassign $box x1 y1 x2 y2
            set offset [expr {($y1 - [$die yMin]) % $reserved_period}]
            set clearance [dbu 0.31]
            if {$layer eq "Metal5" && ($offset < $clearance || $offset + ($y2 - $y1) > $reserved_period - $clearance)} {
                lappend problems [format "%s at y = %.2f lies on a reserved Metal5 track" $name [um $y1]]
            }
        } elseif {[matches $name [dict get $targets west_pins]]} {
            dict incr counts west
            if {$side ne "west"} { lappend problems "$name on the $side edge, expected west" }
            if {$layer ne "Metal3"} { lappend problems "$name on $layer, expected Metal3" }
        } elseif {[matches $name [dict get $targets east_pins]]} {
            dict incr counts east
            if {$side ne "east"} { lappend problems "$name on the $side edge, expected east" }
            if {$layer ne "Metal3"} { lappend problems "$name on $layer, expected Metal3" }
        } else {
            lappend problems "$name belongs to no pin group"
        }
    }
}

# The top's core clock enters at the middle of the west edge.
if {$level eq "tumut_eet"} {
    set bterm [$block findBTerm clk_core]
    if {$bterm ne "NULL"} {
        set bbox [$bterm getBBox]
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        set centre [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {abs($centre - $middle) > [$die dy] / 20} {
            lappend problems [format "clk_core at y = %.2f, more than 5 %% of the height from the middle (%.2f)" [um $centre] [um $middle]]
        }
    }
}
verdict pins $problems "[dict get $counts west] west on Metal3, [dict get $counts east] east on Metal3, [dict get $counts clock] clock on Metal4 or Metal5"

# routing layers
set top_layer [dict get $targets top_layer]
set problems {}
set setting_layer [setting MAX_ROUTING_LAYER $top_layer]
if {$setting_layer ne $top_layer} { lappend problems "MAX_ROUTING_LAYER is $setting_layer, expected $top_layer" }
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0 && [[$tech findRoutingLayer $max_level] getName] ne $top_layer} {
    lappend problems "the database routes signals up to [[$tech findRoutingLayer $max_level] getName], expected $top_layer"
}
set clock_low [$block getMinLayerForClock]
set clock_high [$block getMaxLayerForClock]
if {$clock_low <= 0 || [[$tech findRoutingLayer $clock_low] getName] ne "Metal4"
        || [[$tech findRoutingLayer $clock_high] getName] ne "Metal5"} {
    lappend problems "clock trunks are not held to Metal4 and Metal5"
}
verdict routing_layers $problems "signals up to $top_layer, clock trunks on Metal4 and Metal5"

# TopMetal2: a line wider than 5 um keeps 5 um from any line that runs beside
# it for over 50 um (the kit's TM2.bR), straps and rings alike
set tm2 [$tech findLayer TopMetal2]
set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2} continue
            lappend lines [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set problems {}
set widest 0
foreach line $lines {
    lassign $line name x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set widest [expr {max($widest, $width)}]
    if {$width <= [dbu 5.0]} continue
    foreach other $lines {
        if {$other eq $line} continue
        lassign $other other_name u1 v1 u2 v2
        set gap_x [expr {max($u1 - $x2, $x1 - $u2)}]
        set gap_y [expr {max($v1 - $y2, $y1 - $v2)}]
        if {$gap_x < 0 && $gap_y >= 0} {
            set run [expr {min($x2, $u2) - max($x1, $u1)}]
            set gap $gap_y
        } elseif {$gap_y < 0 && $gap_x >= 0} {
            set run [expr {min($y2, $v2) - max($y1, $v1)}]
            set gap $gap_x
        } else {
            continue
        }
        if {$gap < [dbu 5.0] && $run > [dbu 50.0]} {
            lappend problems [format "%s line %.2f um wide %.2f um from %s over %.2f um" $name [um $width] [um $gap] $other_name [um $run]]
        }
    }
}
verdict topmetal2_spacing $problems [format "%d lines, the widest %.2f um" [llength $lines] [um $widest]]

# scan chains: from each scan input through the scan data pins to a scan output
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Follow a net through buffers and inverters to the scan data pins, partition
# scan inputs and scan output ports that it reaches. Timing repair puts
# inverter pairs into the chains of a routed layout.
proc scan_targets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [next_loads $current] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block "[$inst getName]/$pin"]
            } elseif {[llength [$inst getITerms]] <= 4 && [$inst findITerm X] ne "NULL"} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } elseif {[llength [$inst getITerms]] <= 4 && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return $found
}

# The port whose net clocks a flop, through buffers, inverters and gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

set chains {}
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} continue
    set length 0
    set roots {}
    set last ""
    set end ""
    set reached [scan_targets [$bterm getNet]]
    while {[llength $reached] == 1 && [lindex $reached 0 0] eq "flop"} {
        set flop [lindex $reached 0 1]
        incr length
        set last $flop
        lappend roots [clock_root $flop]
        if {$length > 100000} break
        set reached [scan_targets [[$flop findITerm Q] getNet]]
    }
    if {[llength $reached] == 1} {
        set end [lindex $reached 0 1]
    } elseif {[llength $reached] > 1} {
        lappend problems "$name branches after $length flops"
    }
    if {$length == 0 && $end eq ""} continue
    if {$length == 0} {
        # a chain of a partition, passed through the top
        dict set chains $name [list 0 $end {}]
        continue
    }
    dict set chains $name [list $length $end [lsort -unique $roots]]
    if {$length > $longest_chain} { lappend problems "$name holds $length flops, more than $longest_chain" }
    if {[llength [lsort -unique $roots]] > 1} { lappend problems "$name mixes the clocks [lsort -unique $roots]" }
    if {$end eq ""} { lappend problems "$name ends in no scan output after $length flops" }
    if {[string match *stage_first* [$last getName]]} { lappend problems "$name ends on a synchronizer's first stage [$last getName]" }
}
set own_chains [dict filter $chains script {name chain} { expr {[lindex $chain 0] > 0} }]
if {![dict size $chains]} {
    skipped scan_chains "no scan input reaches a scan flop yet, so the chains are not stitched"
} else {
    set expected [dict get $targets chains]
    if {[dict size $own_chains] != $expected} { lappend problems "[dict size $own_chains] chains of this level's flops, expected $expected" }
    set lengths [lmap {name chain} $own_chains { lindex $chain 0 }]
    verdict scan_chains $problems "[dict size $own_chains] chains of [join $lengths {, }] flops, [expr {[dict size $chains] - [dict size $own_chains]}] passed through"
}

puts "result [expr {$failures ? "FAIL" : "PASS"}] failures $failures"
exit [expr {$failures > 0}]
