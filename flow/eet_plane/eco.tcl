# Routed clean-up

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# layer adjustments, clock trunk layers and the rules
source [file join [file dirname [file normalize [info script]]] global_route.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc trunk_offenders {} {
    set offenders {}
    manufacturability::check_clock_layers [ord::get_db_block] offenders
    return $offenders
}

proc reroute {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# True when the box overlaps a placed cell other than the one named.
proc overlaps_cell {block inst xlo ylo xhi yhi} {
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi} {
            return 1
        }
    }
    return 0
}

# The row that holds a box starting at y from xlo to xhi, or NULL.
proc row_under {block xlo y xhi} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y == [$box yMin] && $xlo >= [$box xMin] && $xhi <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# The cell of the net in the row of a wire, nearest to it. A wire that
# climbs from a pin past the top or bottom of its row has no cell in its
# own row; with TRUNK_MEND_NEXT_ROW set, the nearest cell of the net in the
# rows next to it is taken then.
proc nearest_cell {net x y} {
    set nearest ""
    set distance 0
    set reaches {0}
    if {[info exists ::env(TRUNK_MEND_NEXT_ROW)] && $::env(TRUNK_MEND_NEXT_ROW)} {
        lappend reaches 1
    }
    foreach reach $reaches {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set margin [expr {$reach * [$box dy]}]
            if {$y < [$box yMin] - $margin || $y > [$box yMax] + $margin} continue
            set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
            if {$nearest eq "" || $gap < $distance} {
                set nearest $inst
                set distance $gap
            }
        }
        if {$nearest ne ""} break
    }
    return $nearest
}

# Route the trunk nets with wire below Metal4 once more.
set offenders [trunk_offenders]
set nets [lsort -unique [lmap line $offenders {lindex $line 1}]]
puts "eco: [llength $nets] clock trunk nets with wire below Metal4"
if {[llength $nets]} {
    reroute [lmap name $nets {$block findNet $name}]
}

# Where the router takes the same way again, the pin's access is beside a
# Metal4 strap and the via up to Metal4 lands just past the cell's access
# area. Keep Metal4 off the row beyond that edge for one more route of the
# net.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set reach [expr {round(2.0 * $dbu)}]
foreach line [trunk_offenders] {
    lassign $line rule name layer xlo ylo xhi yhi
    set net [$block findNet $name]
    set x [expr {round(($xlo + $xhi) / 2 * $dbu)}]
    set y [expr {round(($ylo + $yhi) / 2 * $dbu)}]
    set cell [nearest_cell $net $x $y]
    if {$cell eq ""} continue
    set box [$cell getBBox]
    set landings {}
    if {round($xhi * $dbu) > [$box xMax] + $site_width} {
        set edge [expr {[$box xMax] + $site_width / 2}]
        lappend landings [odb::dbObstruction_create $block $metal4 $edge [$box yMin] [expr {$edge + $reach}] [$box yMax]]
    }
    if {round($xlo * $dbu) < [$box xMin] - $site_width} {
        set edge [expr {[$box xMin] - $site_width / 2}]
        lappend landings [odb::dbObstruction_create $block $metal4 [expr {$edge - $reach}] [$box yMin] $edge [$box yMax]]
    }
    reroute [list $net]
    foreach landing $landings {
        odb::dbObstruction_destroy $landing
    }
    set left [llength [lsearch -all -index 1 [trunk_offenders] $name]]
    puts "eco: $name routed again with Metal4 kept off the row beside [$cell getName], $left wires below Metal4"
}

# Failing that, shift the nearest cell of the net by a few sites, keeping its
# neighbours' padding, so that the landing via falls inside its pin access,
# and route its nets again.
foreach line [trunk_offenders] {
    lassign $line rule name layer xlo ylo xhi yhi
    set net [$block findNet $name]
    set x [expr {round(($xlo + $xhi) / 2 * $dbu)}]
    set y [expr {round(($ylo + $yhi) / 2 * $dbu)}]
    set nearest [nearest_cell $net $x $y]
    if {$nearest eq ""} {
        puts "eco: $name has no cell in the row of its wire at ($xlo, $ylo)"
        continue
    }
    lassign [$nearest getLocation] origin_x origin_y
    set box [$nearest getBBox]
    set side [expr {$x > [$box xMax] ? 1 : -1}]
    set moved 0
    foreach sites {1 -1 2 -2 3 -3 4 -4 6 -6 8 -8} {
        set shift [expr {$side * $sites * $site_width}]
        if {[overlaps_cell $block $nearest [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]} continue
        $nearest setLocation [expr {$origin_x + $shift}] $origin_y
        set padding_offenders {}
        if {[lindex [manufacturability::check_padding $block padding_offenders] 1]} {
            $nearest setLocation $origin_x $origin_y
            continue
        }
        reroute [signal_nets $nearest]
        set left [llength [lsearch -all -index 1 [trunk_offenders] $name]]
        if {$left == 0} {
            puts [format "eco: %s moved by %.2f um, %s clean" [$nearest getName] [expr {double($shift) / $dbu}] $name]
            set moved 1
            break
        }
        puts [format "eco: %s moved by %.2f um leaves %d wires" [$nearest getName] [expr {double($shift) / $dbu}] $left]
        $nearest setLocation $origin_x $origin_y
        reroute [signal_nets $nearest]
    }

    # With TRUNK_MEND_NEXT_ROW set, try the free places one and two rows away.
    if {!$moved && [info exists ::env(TRUNK_MEND_NEXT_ROW)] && $::env(TRUNK_MEND_NEXT_ROW)} {
        set origin_orient [$nearest getOrient]
        foreach rows {1 -1 2 -2} {
            foreach sites {0 1 -1 2 -2 4 -4 8 -8 16 -16} {
                set shift [expr {$sites * $site_width}]
                set lift [expr {$rows * [$box dy]}]
                set row [row_under $block [expr {[$box xMin] + $shift}] [expr {[$box yMin] + $lift}] \
                    [expr {[$box xMax] + $shift}]]
                if {$row eq "NULL"} continue
                if {[overlaps_cell $block $nearest [expr {[$box xMin] + $shift}] [expr {[$box yMin] + $lift}] \
                        [expr {[$box xMax] + $shift}] [expr {[$box yMax] + $lift}]]} continue
                $nearest setOrient [$row getOrient]
                $nearest setLocation [expr {$origin_x + $shift}] [expr {$origin_y + $lift}]
                set padding_offenders {}
                if {[lindex [manufacturability::check_padding $block padding_offenders] 1]} {
                    $nearest setOrient $origin_orient
                    $nearest setLocation $origin_x $origin_y
                    continue
                }
                reroute [signal_nets $nearest]
                if {![llength [lsearch -all -index 1 [trunk_offenders] $name]]} {
                    puts [format "eco: %s moved by %.2f um and %d rows, %s clean" [$nearest getName] \
                        [expr {double($shift) / $dbu}] $rows $name]
                    set moved 1
                    break
                }
                $nearest setOrient $origin_orient
                $nearest setLocation $origin_x $origin_y
                reroute [signal_nets $nearest]
            }
            if {$moved} break
        }
    }
    if {!$moved} {
        puts "eco: no shift of [$nearest getName] cleared $name"
    }
}

# Repair timing on the extracted wires of each corner. Hold takes a margin
# of 0.02 ns only: the partition's hold repair before routing leaves more.
# A release may ask for more setup margin (ROUTED_SETUP_MARGIN).
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0.05}]
set hold_margin 0.02
source [file join [file dirname [file normalize [info script]]] .. scripts routed_timing.tcl]

# Mend antennas that the new wires made.
if {[check_antennas]} {
    repair_antennas
    detailed_route -verbose 0
}

check_placement
detailed_route -check_only
set remaining [llength [trunk_offenders]]
puts "eco: $remaining clock trunk wires below Metal4 remain"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
