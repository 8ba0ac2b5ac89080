# Repair after the clock tree

# Read the constraints again, so that the port delays count from the mean
# clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(PLANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# Buffer every output port that shares its net with logic. The scan chains
# end on a register whose output also feeds logic, and they are stitched
# after the ports are buffered. The port keeps its net, and the cells move to
# a new one, so that no inner net takes the port's name.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set cells [$net getITerms]
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[[lindex $cells 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] {}} [$term getName]]
    set inner_net [odb::dbNet_create $block "${name}_inner"]
    foreach iterm $cells {
        $iterm disconnect
        $iterm connect $inner_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - [[$buffer getMaster] getWidth]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    puts "port buffers: [$term getName] behind [$buffer getName]"
}
global_connect

source [file join [file dirname [info script]] edge_antennas.tcl]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report the tree and the repaired timing
report_clock_latency
report_worst_slack -max
report_worst_slack -min
