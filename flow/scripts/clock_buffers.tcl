# Clock buffers clear of the Metal4 supply straps

# Move every clock buffer whose input pin lies under a Metal4 supply strap to
# the nearest free place, in its row or up to three rows away, where the pin
# is clear. The router can't drop a trunk onto such a pin from Metal4 and
# jogs on Metal2 or Metal3, which the rules forbid, and the routed clean-up
# finds no free place where the buffer sits between padded flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clearance [expr {round(0.6 * $dbu)}]
set ::straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4" || [$box dy] < [$box dx]} continue
            lappend ::straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc pin_under_strap {inst} {
    set pin [[$inst findITerm A] getBBox]
    foreach strap $::straps {
        lassign $strap x1 y1 x2 y2
        if {[$pin xMax] + $::clearance > $x1 && [$pin xMin] - $::clearance < $x2 && [$pin yMax] > $y1 && [$pin yMin] < $y2} {
            return 1
        }
    }
    return 0
}

# Each placed cell's span in its row, and the placement blockages
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set ::blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A free place for INST at X Y: inside a row, a site clear of every other
# cell on both sides, outside the blockages.
proc free_place {inst x y} {
    global occupied blockages site_width
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set found NULL
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            set found $row
        }
    }
    if {$found eq "NULL"} { return NULL }
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            lassign $span low high other
            if {$other eq $inst} continue
            if {$high + $site_width > $x && $low - $site_width < $x + $width} { return NULL }
        }
    }
    foreach box $blockages {
        lassign $box x1 y1 x2 y2
        if {$x + $width > $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} { return NULL }
    }
    return $found
}

set moved 0
set left 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst findITerm A] eq "NULL" || ![pin_under_strap $inst]} continue
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set height [[$inst getMaster] getHeight]
    set done 0
    foreach rows {0 1 -1 2 -2 3 -3} {
        for {set sites 1} {$sites <= 40 && !$done} {incr sites} {
            foreach sign {1 -1} {
                set new_x [expr {$x + $sign * $sites * $::site_width}]
                set new_y [expr {$y + $rows * $height}]
                set row [free_place $inst $new_x $new_y]
                if {$row eq "NULL"} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $new_x $new_y
                if {[pin_under_strap $inst]} {
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    continue
                }
                set box [$inst getBBox]
                dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
                set done 1
                break
            }
        }
        if {$done} break
    }
    if {$done} { incr moved } else { incr left }
}
puts "tree: $moved clock buffers moved off the Metal4 straps, $left left under one"
