# Placed design report

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc out {text} {
    global report
    puts $report $text
    puts $text
}

# utilization over the core less the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[$master isSequential]} {
            incr flop_count
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]
out "placed design [$block getName]"
out [format "  die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
out [format "  standard cells %d (%d registers), %.0f um2, utilization %.1f %% of the core less the macros" \
    $cell_count $flop_count $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# setup at the slow corner, hold at both
out [format "  setup WNS %.3f ns, TNS %.3f ns (slow)" [sta::worst_slack -max -corner [sta::find_corner slow]] \
    [sta::total_negative_slack -max -corner [sta::find_corner slow]]]
foreach corner {slow fast} {
    out [format "  hold WNS %.3f ns (%s)" [sta::worst_slack -min -corner [sta::find_corner $corner]] $corner]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded >> $::env(REPORT)
report_checks -corner fast -path_delay min -group_path_count 5 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
check_setup -verbose >> $::env(REPORT)

write_def $::env(DEF)
