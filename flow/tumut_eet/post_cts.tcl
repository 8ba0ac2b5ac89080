# Repair after the clock tree

# Read the constraints again, so that the port delays count from the mean
# clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree as built, and stop where a partition's clock pin comes
# later than its share of the insertion delay.
report_clock_latency
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == eet_plane"] -filter "name == clk_core"] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "tree: %s at %.3f ns" [get_full_name $pin] $arrival]
    if {$arrival > $::env(TOP_PLANE_CLOCK_LIMIT)} {
        error "tree: [get_full_name $pin] at $arrival ns, over $::env(TOP_PLANE_CLOCK_LIMIT) ns"
    }
}

repair_timing_helper

source [file join [file dirname [info script]] partition_antennas.tcl]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the repaired timing
report_worst_slack -max
report_worst_slack -min
