# Partition pins, wide-format derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Centre the pin columns on the band below the SRAMs, where the port
# registers sit.
set sram_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist] getHeight] / double($dbu)}]
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {[$core yMax] / double($dbu) - $sram_height}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
puts [format "pins: logic band from %.2f to %.2f um" $band_bottom $band_top]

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

# Place the ports in one column on Metal3 tracks, five tracks apart, so that
# the west column of 52 pins fits the band under the SRAMs.
proc place_column {names x middle} {
    set pitch 2.10
    set first [expr {round(($middle - ([llength $names] - 1) * $pitch / 2) / 0.42) * 0.42}]
    set y $first
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    puts "pins: [llength $names] on Metal3 at x = $x from y = $first"
}

# west edge inputs, in the order of the data
set west_ports [port_names {pixel_valid pixel_inside pixel_line_start pixel_page_start pixel_data[*]
    rst_core_n scan_en test_mode scan_in[*] config_write config_address[*] config_data[*]}]
place_column $west_ports 0 $band_middle

# east edge outputs
set east_ports [port_names {out_valid out_line_start out_page_start out_code[*] out_summary[*] scan_out[*]}]
place_column $east_ports $die_width $band_middle

# The clock pin lies on Metal5, on the middle free track of band k (y = 1.68 k
# + 0.84). Bands 3 and 18 of every 30 carry the Metal5 supply straps
# (pdn.tcl), so the clock takes a band with k mod 30 = 10.
set band [expr {30 * round(($band_middle - 0.84 - 10 * 1.68) / 50.4) + 10}]
set clock_y [expr {1.68 * $band + 0.84}]
place_pin -pin_name clk_core -layer Metal5 -location [list 0 $clock_y] -pin_size {1.0 0.2} -force_to_die_boundary
puts "pins: clk_core on Metal5 at y = $clock_y"

# check that no port was missed
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$term getName] has no place"
    }
}
