# Repair after the clock tree

# Read the constraints again, so that the port delays count from the mean
# clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# report the tree as built
report_clock_latency

repair_timing_helper

source [file join [file dirname [info script]] partition_antennas.tcl]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the repaired timing
report_worst_slack -max
report_worst_slack -min
