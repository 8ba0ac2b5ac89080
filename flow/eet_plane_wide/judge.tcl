# Floorplan candidate record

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
if {$::env(STAGE) eq "place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

set report [open $::env(REPORT) w]
proc out {text} {
    global report
    puts $report $text
    puts $text
}
out "candidate $::env(CANDIDATE), stage $::env(STAGE)"

# worst register-to-register paths at the slow corner, by endpoint
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set shown 0
foreach path $paths {
    if {$shown == 8} {
        break
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    out [format "  setup %7.3f ns  %s -> %s" [get_property $path slack] $start $end]
    incr shown
}

# The placed density in 40 um bins, cells padded by the sites that the
# placement adds, over the bins that hold the matcher's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {40 * $dbu}]
set columns [expr {[$core dx] / $bin + 1}]
set rows [expr {[$core dy] / $bin + 1}]
array set used {}
array set matcher {}
set site [expr {round(0.48 * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {([$box xMin] - [$core xMin]) / $bin}]
    set row [expr {([$box yMin] - [$core yMin]) / $bin}]
    set key "$column,$row"
    set area [expr {([$master getWidth] + 2 * $site * [string match *sdfrbp* [$master getName]]) * double([$master getHeight])}]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
    if {[string match u_matcher.* [$inst getName]]} {
        set matcher($key) 1
    }
}
set peak 0.0
set total 0.0
foreach key [array names matcher] {
    set density [expr {$used($key) / double($bin * $bin)}]
    set peak [expr {max($peak, $density)}]
    set total [expr {$total + $density}]
}
out [format "  matcher: %d bins of 40 um, density mean %.2f, peak %.2f" [array size matcher] \
    [expr {$total / max(1, [array size matcher])}] $peak]
close $report
