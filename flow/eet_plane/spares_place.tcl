# Spare clusters and scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a spare cluster within reach of every register, on the sites that
# the registers' global placement needs, and leave the flops free for the
# chains and the tree.
if {$::env(PLANE_SPARES)} {
    source [file join [file dirname [file normalize [info script]]] .. scripts spares.tcl]
    set work [file join $::env(RESULTS_DIR) spares]
    file mkdir $work

    # list the registers' places
    set stream [open [file join $work registers.txt] w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        puts $stream [format "clk_core %.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    close $stream

    # Clusters stand in the logic band below the SRAMs, whose lowest edge is
    # at 235.2 um, clear of the blockages at their pins.
    puts [exec python3 [file join [file dirname [file normalize [info script]]] .. scripts spare_sites.py] \
        [file join $work registers.txt] --reach $::env(SPARE_REACH) --area 18 8 2380 210 \
        --output [file join $work sites.txt]]

    set clock_net [[$block findBTerm clk_core] getNet]
    set scan_enable_net [[$block findBTerm scan_en] getNet]
    set cluster 0
    set stream [open [file join $work sites.txt]]
    while {[gets $stream line] >= 0} {
        lassign $line clock x y
        spares::add_cluster [format "spare_c%02d" $cluster] $x $y $clock_net $scan_enable_net
        incr cluster
    }
    close $stream
    puts "spares: $cluster clusters"
}

# Place the cells again from where they stand, with the spares held, so that
# legalizing the clusters does not push logic off its timed places. The
# trial without spares takes the same step.
set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_c*]
foreach name $spares {
    [$block findInst $name] setPlacementStatus FIRM
}
global_placement -incremental -density $::env(PLACE_DENSITY) -timing_driven
foreach name $spares {
    [$block findInst $name] setPlacementStatus PLACED
}

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
