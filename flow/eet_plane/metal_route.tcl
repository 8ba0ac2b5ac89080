# Route only the changed nets, on the layers that the change may use

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

# Every other net comes in as special wiring (flow/scripts/hold_nets.py),
# so that the router sees its wires and can neither move nor reroute them.
# This copy of the database is only for routing: the result keeps their
# wires as they were.
# A net that gains a branch is in both sections: its start wires as
# special wiring, the branch's pins as a net to route.
set stream [open $::env(CHANGED_NETS)]
foreach line [split [string trim [read $stream]] "\n"] {
    if {[lindex $line 1] eq "extend"} {
        set net [$block findNet [lindex $line 0]]
        if {$net eq "NULL" || ![llength [$net getSWires]]} {
            error "metal route: [lindex $line 0] has no start wires"
        }
        $net clearSpecial
    }
}
close $stream

set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        error "metal route: [$net getName] already has wires"
    }
    incr routed
}
puts "metal route: $routed nets to route"

# the layers that the change may use
set bottom $::env(ROUTE_BOTTOM_LAYER)
set top $::env(ROUTE_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose

# Antennas are repaired by layer changes alone, since a diode is a new
# cell: jumpers from global routing, then the nets routed again, until the
# nets routed whole pass. A branch's net is judged on the spliced layout,
# since its start pins are off it here.
set whole {}
set stream [open $::env(CHANGED_NETS)]
foreach line [split [string trim [read $stream]] "\n"] {
    if {[lindex $line 1] eq "route"} {
        lappend whole [lindex $line 0]
    }
}
close $stream

proc antenna_nets {names} {
    set failing {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[llength [$net getITerms]] > 1 && [check_antennas -net $name] > 0} {
            lappend failing $name
        }
    }
    return $failing
}

repair_antennas -jumper_only
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
    -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set failing [antenna_nets $whole]
    puts "metal route: round $round, antenna violations on [llength $failing] nets routed whole: $failing"
    if {![llength $failing]} break
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
        -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
}
if {[llength [antenna_nets $whole]]} {
    error "metal route: antenna violations left on [antenna_nets $whole]"
}
check_antennas -report_file $::env(ROUTE_ANTENNA_REPORT)

write_def $::env(ROUTED_DEF)
