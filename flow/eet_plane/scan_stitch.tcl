# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set column_width [expr {round(40.0 * $dbu)}]

# collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_c* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total == 0} {
    error "scan: no scan flops"
}
set chain_length [expr {($total + $chain_count - 1) / $chain_count}]

proc port_term {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    return $term
}

# Cut the flops into horizontal bands of equal count, south to north, one
# band a chain, so that scan_in[0] and scan_out[0] serve the southern band.
# Each chain runs west to east through 40 um columns, up one column and down
# the next.
set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set ordered {}
    foreach flop $band {
        set column [expr {[lindex $flop 1] / $column_width}]
        set y [lindex $flop 2]
        lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] [lindex $flop 0]]
    }
    # Tcl sorts are stable, so the second sort keeps the order within a column.
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # scan_in[i] feeds the first flop
    set in_term [port_term $block "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $net
    }

    set position 0
    foreach entry $ordered {
        set inst [lindex $entry 2]
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
            $output connect $net
        }
        incr position
    }

    # The RTL ties scan_out[i] low. Move the port to the last flop's output
    # and drop the tie cell once it drives nothing.
    set out_term [port_term $block "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan: chain $chain, scan_in\[$chain\] -> [llength $ordered] flops -> scan_out\[$chain\]"
}
if {$chain_length > 700} {
    puts "scan: chains of $chain_length flops exceed the planned 700"
}
