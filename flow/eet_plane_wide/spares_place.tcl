# Spare clusters and scan chains, wide-format derivative

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The logic lies in the band under the SRAMs and in the full-height region
# beside them. Place the spare clusters on staggered rows over both, 220 um
# apart along a row and 76 um between rows, so that every point of the logic
# lies within 150 um (x plus y) of a cluster's cells: two rows in the band,
# at 30 and 90 um, and rows from 20 um under the core's upper edge down to
# the band in the full-height region, the last site of a row pulled inside. Each spare flop sits behind its own
# clock gate, held off, and stays off the chains, as in the product.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}]]
    }
}
set sram_boxes [lsort -real -index 0 $sram_boxes]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_top [lindex $sram_boxes 0 1]

# the full-height region: between the SRAMs, or east of both
set first_right [lindex $sram_boxes 0 2]
set second_left [lindex $sram_boxes 1 0]
set second_right [lindex $sram_boxes 1 2]
if {$second_left - $first_right > 100.0} {
    set region_left [expr {$first_right + 10.0}]
    set region_right [expr {$second_left - 10.0}]
} else {
    set region_left [expr {$second_right + 10.0}]
    set region_right [expr {$core_right - 6.0}]
}
puts [format "spares: band below y = %.2f, full-height region x = %.2f to %.2f" $band_top $region_left $region_right]

# Free the units' registers from the regions that steered the first global
# placement, so that the repairs and the detailed placement take every row.
foreach region [$block getRegions] {
    puts "spares: region [$region getName] removed"
    odb::dbRegion_destroy $region
}

if {$::env(PLANE_SPARES)} {
    source [file join [file dirname [file normalize [info script]]] .. scripts spares.tcl]
    set clock_net [[$block findBTerm clk_core] getNet]
    set scan_enable_net [[$block findBTerm scan_en] getNet]
    set pitch 220.0
    set cluster 0
    set rows [list [list 0 30.0 [expr {$core_left + 12.0}] [expr {$core_right - 12.0}]] \
        [list 1 90.0 [expr {$core_left + 12.0}] [expr {$core_right - 12.0}]]]
    set row 2
    for {set y [expr {$core_top - 20.0}]} {$y > $band_top + 10.0} {set y [expr {$y - 76.0}]} {
        lappend rows [list $row $y [expr {$region_left + 12.0}] [expr {$region_right - 12.0}]]
        incr row
    }
    foreach entry $rows {
        lassign $entry row y left right
        set x [expr {$left + ($row % 2) * $pitch / 2}]
        while {$x < $right + $pitch / 2} {
            spares::add_cluster [format "spare_c%02d" $cluster] [expr {min($x, $right)}] $y \
                $clock_net $scan_enable_net 2 0
            incr cluster
            set x [expr {$x + $pitch}]
        }
    }
    puts "spares: $cluster clusters"
}

# Place the cells again from where they stand, with the spares held, so that
# legalizing the clusters does not push logic off its timed places. The
# trial without spares takes the same step.
set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
foreach name $spares {
    [$block findInst $name] setPlacementStatus FIRM
}
global_placement -incremental -density $::env(PLACE_DENSITY) -timing_driven
foreach name $spares {
    [$block findInst $name] setPlacementStatus PLACED
}

source [file join [file dirname [file normalize [info script]]] .. eet_plane scan_stitch.tcl]

# Buffer each scan input, which the port buffering before stitching could
# not see. In the product the hold repair put a delay cell there; here one
# chain's input needed none and met its flop unbuffered.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {![string match {scan_in*} [$term getName]] || [$term getNet] eq "NULL"} continue
    insert_buffer -buffer_cell sg13g2_buf_1 -net [[$term getNet] getName] -buffer_name scan_input
}
puts "scan: scan inputs buffered"
