# Repair after the clock tree

# Split a clock port's net over the kit's fanout limit. The tree builder can
# hang a clock's leaf buffers on its port net directly, ten of them on
# clk_stream in one release 1.5 layout. Every load then goes behind one of a
# few new buffers, each at the centre of its loads, so that all take the same
# one level more. Set by CLOCK_ROOT_SPLIT.
if {[info exists ::env(CLOCK_ROOT_SPLIT)] && $::env(CLOCK_ROOT_SPLIT)} {
    set block [ord::get_db_block]
    set split_master [[ord::get_db] findMaster sg13g2_buf_8]
    foreach port_name {clk_core clk_stream} {
        set net [$block findNet $port_name]
        if {$net eq "NULL"} continue
        set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
            list [lindex [[$iterm getInst] getLocation] 1] $iterm
        }]]
        set count [llength $loads]
        if {$count <= 8} continue
        set groups [expr {($count + 7) / 8}]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x 0
            set y 0
            foreach member $members {
                lassign [[[lindex $member 1] getInst] getLocation] member_x member_y
                incr x $member_x
                incr y $member_y
            }
            set name "clkbuf_root_${group}_${port_name}"
            set buffer [odb::dbInst_create $block $split_master $name]
            set split_net [odb::dbNet_create $block "clknet_root_${group}_${port_name}"]
            $split_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $split_net
            foreach member $members {
                set iterm [lindex $member 1]
                $iterm disconnect
                $iterm connect $split_net
            }
            $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            puts "tree: $port_name had $count loads, $name takes [llength $members] of them"
        }
    }
    detailed_placement
}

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
