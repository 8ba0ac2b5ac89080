# Routed design report

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. scripts corner_spef.tcl]
read_corner_spef $::env(DESIGN_SPEF) [file join [file dirname $::env(REPORT)] parasitics]

set report [open $::env(REPORT) w]
proc out {text} {
    global report
    puts $report $text
    puts $text
}

# outline, cells and utilization over the core less the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set diode_count 0
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller]} {
        incr fill_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[$master isSequential]} {
            incr flop_count
        }
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            incr diode_count
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
out "routed design [$block getName]"
out [format "  die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
out [format "  standard cells %d (%d registers, %d antenna diodes), %.0f um2, utilization %.1f %% of the core less the macros" \
    $cell_count $flop_count $diode_count $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]
out "  fill cells $fill_count"

# setup and hold at both corners, on the extracted wires
foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    out [format "  %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $corner \
        [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
        [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
}

close $report

# clock tree, worst paths and limits
report_clock_latency >> $::env(REPORT)
report_clock_skew >> $::env(REPORT)
report_checks -corner slow -path_delay max -group_path_count 5 >> $::env(REPORT)
report_checks -corner fast -path_delay min -group_path_count 5 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
check_antennas
