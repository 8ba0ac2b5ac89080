# Nets routed once more

# The router wrote the wire of each net in REROUTE_NETS in an order that the
# DEF reader of sign-off's extraction joins into two pieces, although the
# shapes touch, so its parasitics check reports the net as open. Routed alone
# the net takes the same way again, so REROUTE_KEEPOUT (layer and box in um)
# keeps one layer off the joint for that route.
set block [ord::get_db_block]
set nets {}
foreach name $::env(REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "reroute: ERROR no net $name"
        exit 1
    }
    lappend nets $net
}

# keep the joint's layer off for the second route
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach {layer xlo ylo xhi yhi} $::env(REROUTE_KEEPOUT) {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($xlo * $dbu)}] [expr {round($ylo * $dbu)}] [expr {round($xhi * $dbu)}] [expr {round($yhi * $dbu)}]]
}

# route the nets again with the partition's layers
source [file join [file dirname [file normalize [info script]]] .. eet_plane global_route.tcl]
global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -verbose 0
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
foreach net $nets {
    puts "reroute: [$net getName] routed again, [expr {[$net getWire] eq "NULL" ? "no wire" : "wired"}]"
}
