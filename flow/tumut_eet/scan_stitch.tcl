# Top-level scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port whose net clocks a flop, through buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# collect the top's scan flops by clock, with their placed centres
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set port [clock_port $inst]
    if {$port ni {clk_core clk_stream}} {
        error "scan: [$inst getName] is clocked by no clock port"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a chain's flops through 40 um columns, up one column and down the
# next, and keep a synchronizer's first stage off its end.
proc order_chain {flops} {
    set column_width [expr {round(40.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $column_width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set last [llength $ordered]
    while {$last > 1 && [string match *stage_first* [[lindex $ordered $last-1] getName]]} {
        incr last -1
    }
    if {$last < [llength $ordered]} {
        set ordered [concat [lrange $ordered 0 $last-2] [lrange $ordered $last end] [list [lindex $ordered $last-1]]]
    }
    return $ordered
}

# Drive the scan output port from the chain's last flop. The port's net is
# held low by a tie cell, behind a port buffer or not.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        [$block findBTerm $name] connect $net
    }
    # remove the tie cell once it drives nothing
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
    }
    drive_port "scan_out\[$chain\]" $net
    puts [format "scan: chain %d of %d flops from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# chains 16 to 18 take the clk_core flops in three bands from south to
# north, chain 19 the clk_stream flops
set core_flops [lsort -integer -index 2 [dict get $domains clk_core]]
set band [expr {([llength $core_flops] + 2) / 3}]
for {set index 0} {$index < 3} {incr index} {
    stitch [expr {16 + $index}] [order_chain [lrange $core_flops [expr {$index * $band}] [expr {($index + 1) * $band - 1}]]]
}
stitch 19 [order_chain [dict get $domains clk_stream]]
