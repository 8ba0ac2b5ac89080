# Clock trunk mends on a routed top

# The moves of the routed clean-up (eco.tcl) for trunk wires that are still
# below Metal4, for a later change on the routed top. The caller defines
# trunk_offenders and reroute, and sets TRUNK_MEND_NEXT_ROW.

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

# True when the box overlaps a placed cell other than the one named, or
# leaves the rows.
proc blocked {block inst xlo ylo xhi yhi} {
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi} {
            return 1
        }
    }
    foreach obstruction [$block getBlockages] {
        set box [$obstruction getBBox]
        if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi} {
            return 1
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$ylo >= [$box yMin] && $yhi <= [$box yMax] && $xlo >= [$box xMin] && $xhi <= [$box xMax]} {
            return 0
        }
    }
    return 1
}

# The row under a point, or NULL.
proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# Moves to try, as rows, sites and a mirror: with TRUNK_MEND_NEXT_ROW set,
# first the cell mirrored in its place, which takes its pin to the other
# side, then each shift as it is and mirrored.
proc moves {} {
    set mirror [expr {[info exists ::env(TRUNK_MEND_NEXT_ROW)] && $::env(TRUNK_MEND_NEXT_ROW)}]
    set moves [expr {$mirror ? {0 0 1} : {}}]
    foreach {rows sites} [shifts] {
        lappend moves $rows $sites 0
        if {$mirror} {
            lappend moves $rows $sites 1
        }
    }
    return $moves
}

# Moves to try, as pairs of rows and sites: first along the row, then one
# and two rows away, out to 30 um from the crowded pin columns.
proc shifts {} {
    set moves {}
    foreach rows {0 1 -1 2 -2} {
        foreach sites {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64} {
            if {$rows == 0 && $sites == 0} continue
            lappend moves $rows $sites
        }
    }
    return $moves
}

# Where the router takes the same way again, the pin lies under a Metal4
# strap, beside the next cell of the net or in the crowded pin columns at a
# partition's edge. Move the net's cell nearest the wire along its row or
# into the next rows, keeping its neighbours' padding, and route its nets
# again. A move is kept only if it leaves fewer offenders, on the net and in all.
proc mend {line} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign $line rule name layer xlo ylo xhi yhi
    set net [$block findNet $name]
    set offenders [trunk_offenders]
    set before [llength $offenders]
    set before_net [llength [lsearch -all -index 1 $offenders $name]]
    if {$before_net == 0} return
    set x [expr {round(($xlo + $xhi) / 2 * $dbu)}]
    set y [expr {round(($ylo + $yhi) / 2 * $dbu)}]

    # the net's cells in the row of the wire, nearest first; with
    # TRUNK_MEND_NEXT_ROW set, those of the rows next to it where the wire
    # climbs past its row and none is in it
    set reaches {0}
    if {[info exists ::env(TRUNK_MEND_NEXT_ROW)] && $::env(TRUNK_MEND_NEXT_ROW)} {
        lappend reaches 1
    }
    set candidates {}
    foreach reach $reaches {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set margin [expr {$reach * [$box dy]}]
            if {$y < [$box yMin] - $margin || $y > [$box yMax] + $margin} continue
            set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
            if {$gap < 10 * $dbu} {
                lappend candidates [list $gap $inst]
            }
        }
        if {[llength $candidates]} break
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $candidates] {
        if {[lindex $entry 1] ni $ordered} {
            lappend ordered [lindex $entry 1]
        }
    }
    set candidates $ordered
    if {![llength $candidates]} {
        puts "eco: $name has no cell in the row of its wire at ($xlo, $ylo)"
        return
    }
    set moved 0
    foreach nearest $candidates {
        lassign [$nearest getLocation] origin_x origin_y
        set origin_orient [$nearest getOrient]
        set box [$nearest getBBox]
        foreach {rows sites flip} [moves] {
            set shift [expr {$sites * $site_width}]
            set lift [expr {$rows * [$box dy]}]
            set row [row_at $block [expr {[$box xMin] + $shift}] [expr {[$box yMin] + $lift}]]
            if {$row eq "NULL"} continue
            if {[blocked $block $nearest [expr {[$box xMin] + $shift}] [expr {[$box yMin] + $lift}] \
                    [expr {[$box xMax] + $shift}] [expr {[$box yMax] + $lift}]]} continue
            set orient [$row getOrient]
            if {$flip} {
                set orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
            }
            $nearest setOrient $orient
            $nearest setLocation [expr {$origin_x + $shift}] [expr {$origin_y + $lift}]
            set padding_offenders {}
            if {[lindex [manufacturability::check_padding $block padding_offenders] 1]} {
                $nearest setOrient $origin_orient
                $nearest setLocation $origin_x $origin_y
                continue
            }
            reroute [signal_nets $nearest]
            set after [trunk_offenders]
            set after_net [llength [lsearch -all -index 1 $after $name]]
            if {$after_net < $before_net && [llength $after] < $before} {
                puts [format "eco: %s moved by %.2f um and %d rows, %d wires of %s left" [$nearest getName] \
                    [expr {double($shift) / $dbu}] $rows $after_net $name]
                set moved 1
                break
            }
            $nearest setOrient $origin_orient
            $nearest setLocation $origin_x $origin_y
            reroute [signal_nets $nearest]
        }
        if {$moved} break
    }
    if {!$moved} {
        puts "eco: no shift of [join [lmap inst $candidates {$inst getName}] {, }] cleared $name"
    }
}

# A move can shift the problem to the next net of the tree, so take up to
# three passes.
for {set pass 1} {$pass <= 3 && [llength [trunk_offenders]]} {incr pass} {
    foreach line [trunk_offenders] {
        mend $line
    }
}

# Where a move cleared nothing, route the net once more with the offending
# layer kept off the wire's box, widened step by step, and keep the first
# route that leaves fewer offenders.
set tech [ord::get_db_tech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach line [trunk_offenders] {
    lassign $line rule name layer xlo ylo xhi yhi
    set block [ord::get_db_block]
    set net [$block findNet $name]
    set before [llength [trunk_offenders]]
    set after $before
    foreach margin {0.0 0.5 1.0 2.0 3.0} {
        set keepout [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {round(($xlo - $margin) * $dbu)}] [expr {round(($ylo - $margin) * $dbu)}] \
            [expr {round(($xhi + $margin) * $dbu)}] [expr {round(($yhi + $margin) * $dbu)}]]
        reroute [list $net]
        odb::dbObstruction_destroy $keepout
        set after [llength [trunk_offenders]]
        puts "eco: $name routed again with $layer kept $margin um round ($xlo, $ylo) to ($xhi, $yhi), offenders $before to $after"
        if {$after < $before} break
    }
    if {$after >= $before} {
        reroute [list $net]
    }
}
