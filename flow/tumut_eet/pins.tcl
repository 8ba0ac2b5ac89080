# Top-level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# Place the ports in one column on Metal3 tracks, six tracks apart, centred
# on the middle of the edge.
proc place_column {names x middle} {
    set pitch 2.52
    set first [expr {round(($middle - ([llength $names] - 1) * $pitch / 2) / 0.42) * 0.42}]
    set y $first
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    puts [format "pins: %d on Metal3 at x = %.2f from y = %.2f" [llength $names] $x $first]
}

# west edge: status, resets, the stream and the scan inputs
set west_ports [port_names {status_* rst_core_n rst_stream_n s_axis_* scan_en test_mode scan_in[*]}]
place_column $west_ports 0 $die_middle

# east edge: the beam ports and the scan outputs
set east_ports [port_names {beam_* scan_out[*]}]
place_column $east_ports $die_width $die_middle

# The clocks enter on Metal5, each on the middle free track of a band between
# reserved tracks (y = 1.68 k + 0.84), away from the bands of the power grid's
# Metal5 straps.
proc clock_band {y} {
    set period $::env(TOP_M5_PERIOD)
    set taken {}
    foreach band $::env(TOP_M5_BANDS) {
        lappend taken [expr {($band - 1) % $period}] $band [expr {($band + 1) % $period}]
    }
    set band [expr {int(floor($y / 1.68))}]
    while {[expr {$band % $period}] in $taken} {
        incr band
    }
    return $band
}
set core_band [clock_band $die_middle]
set stream_band [clock_band [expr {$die_middle + 25.2}]]
foreach {name band} [list clk_core $core_band clk_stream $stream_band] {
    set y [format "%.2f" [expr {1.68 * $band + 0.84}]]
    place_pin -pin_name $name -layer Metal5 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
    puts "pins: $name on Metal5 at y = $y"
}

# check that no port was missed
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$term getName] has no place"
    }
}
