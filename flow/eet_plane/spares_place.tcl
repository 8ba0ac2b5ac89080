# Spare clusters and scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the spare clusters on a fixed grid over the logic band under the
# SRAMs (y 4 to 228 um, the SRAMs' lowest edge at 235.2 um): rows at y = 40,
# 116 and 192 um, 220 um apart along each row and staggered by half that
# between rows, the last site of a row pulled inside. Every point of the
# band then lies within 128 um (x plus y) of a cluster's centre, and every
# cell of a cluster within 16 um of it, whatever placement does with the
# registers. Each spare flop will sit behind its own clock gate, held off;
# the tree builder takes the flops as sinks, and the clock tree step puts
# the gates between them and their leaves. The timing tools take a flop
# behind a gate held off as unclocked, in shift mode too, so the spare flops
# stay off the chains: on a chain, each would leave the next register's scan
# data unconstrained.
if {$::env(PLANE_SPARES)} {
    source [file join [file dirname [file normalize [info script]]] .. scripts spares.tcl]
    set clock_net [[$block findBTerm clk_core] getNet]
    set scan_enable_net [[$block findBTerm scan_en] getNet]
    set pitch 220.0
    set cluster 0
    foreach {row y} {0 40.0 1 116.0 2 192.0} {
        set x [expr {16.0 + ($row % 2) * $pitch / 2}]
        while {$x < 2396.0 + $pitch / 2} {
            spares::add_cluster [format "spare_c%02d" $cluster] [expr {min($x, 2386.0)}] $y \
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

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
