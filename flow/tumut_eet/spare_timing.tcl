# Routed timing repair on a filled top

# Repair timing on the routed wires as sign-off reads them: the nominal
# extraction, scaled for each corner. The placement's own estimates miss
# most of the routed capacitance, and the slow corner's 12 % on top of it.
# The caller sets setup_margin and hold_margin, and a round runs while
# either slack lies below its margin, two rounds at most.
source [file join [file dirname [file normalize [info script]]] .. scripts corner_spef.tcl]

proc routed_timing {label spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_corner_spef $spef [file rootname $spef]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %s timing on extracted wires, setup WNS %.3f ns, hold WNS %.3f ns" $label $setup $hold]
    return [list $setup $hold]
}

# The wiring of a net: its pins and where their cells stand.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# As routed_timing.tcl, for a routed top that already holds its fill: the
# fill is taken out and only new and resized cells move when the repair is
# legalized, so that the rest of the layout and its wires stay. The caller
# fills the gaps again.
set lock_cells 1

set routed_spef $::env(RESULTS_DIR)/5_3_eco.spef
lassign [routed_timing "routed" $routed_spef] setup hold
for {set round 1} {$round <= 2 && ($setup < $setup_margin || $hold < $hold_margin)} {incr round} {
    set before [net_signatures]
    if {$lock_cells} {
        remove_fillers
        set masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    if {$lock_cells} {
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
            if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    } else {
        detailed_placement
    }
    set touched 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    global_route -end_incremental
    detailed_route -verbose 0
    puts "eco: timing round $round routed $touched changed nets again"
    lassign [routed_timing "round $round" $routed_spef] setup hold
}
