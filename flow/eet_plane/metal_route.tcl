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

# Antennas are repaired by layer changes alone, since a diode is a new cell.
repair_antennas -jumper_only

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
    -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
check_antennas -report_file $::env(ROUTE_ANTENNA_REPORT)

write_def $::env(ROUTED_DEF)
