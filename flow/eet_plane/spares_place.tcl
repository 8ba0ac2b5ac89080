# Spare clusters and scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a spare cluster within reach of every register, on the sites that
# the registers' global placement needs, and leave the flops free for the
# chains and the tree. Placing the cells again around the clusters, which
# stay where they stand, moves some registers out of reach: those get
# clusters of their own in the next pass. The trial without spares takes the
# same placement step once.
source [file join [file dirname [file normalize [info script]]] .. scripts spares.tcl]
set work [file join $::env(RESULTS_DIR) spares]
file mkdir $work
set sites {}
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc place_around_spares {block} {
    set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_c*]
    foreach name $spares {
        [$block findInst $name] setPlacementStatus FIRM
    }
    global_placement -incremental -density $::env(PLACE_DENSITY) -timing_driven
    foreach name $spares {
        [$block findInst $name] setPlacementStatus PLACED
    }
}

for {set pass 0} {$pass < 4} {incr pass} {
    # list the registers out of reach of every cluster so far
    set stream [open [file join $work registers_$pass.txt] w]
    set out_of_reach 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_c* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest Inf
        foreach site $sites {
            set nearest [expr {min($nearest, abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y))}]
        }
        if {$nearest > $::env(SPARE_REACH) + 5.0} {
            puts $stream [format "clk_core %.2f %.2f" $x $y]
            incr out_of_reach
        }
    }
    close $stream
    puts "spares: pass $pass, $out_of_reach registers out of reach"
    if {!$::env(PLANE_SPARES) || $out_of_reach == 0} {
        break
    }

    # Clusters stand in the logic band below the SRAMs, whose lowest edge is
    # at 235.2 um, clear of the blockages at their pins.
    puts [exec python3 [file join [file dirname [file normalize [info script]]] .. scripts spare_sites.py] \
        [file join $work registers_$pass.txt] --reach $::env(SPARE_REACH) --area 18 8 2380 210 \
        --output [file join $work sites_$pass.txt]]
    set stream [open [file join $work sites_$pass.txt]]
    while {[gets $stream line] >= 0} {
        lassign $line clock x y
        spares::add_cluster [format "spare_c%02d" [llength $sites]] $x $y $clock_net $scan_enable_net
        lappend sites [list $x $y]
    }
    close $stream
    place_around_spares $block
}
if {!$::env(PLANE_SPARES)} {
    place_around_spares $block
}
puts "spares: [llength $sites] clusters"

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
