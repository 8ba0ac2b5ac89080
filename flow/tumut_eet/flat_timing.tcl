# Flat timing across the hierarchy

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set label "$::env(MODE) $::env(CORNER)"

# Count the partition nets that carry no wire, which a missing or foreign
# SPEF leaves bare.
set partition_nets 0
set bare_nets 0
foreach net [get_nets u_plane_*/*] {
    incr partition_nets
    if {[get_property $net wire_capacitance] == 0} {
        incr bare_nets
    }
}
puts "flat: $label, $bare_nets of $partition_nets partition nets without wire"

set report [open $::env(REPORT) w]
puts $report "flat timing: $label"
puts $report "partition nets without wire: $bare_nets of $partition_nets"
foreach {kind delay} {setup max hold min} {
    set slack [sta::worst_slack -$delay]
    set tns [sta::total_negative_slack -$delay]
    dict set results $kind $slack
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "%s worst %.3f ns total %.3f ns at %s" $kind $slack $tns $endpoint]
    puts [format "flat: %s %s worst %.3f ns total %.3f ns at %s" $label $kind $slack $tns $endpoint]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 >> $::env(REPORT)

# A tenth of the partition nets may stand without wire: ties, nets inside a
# cell's pin and the physical cells that the netlist leaves out.
# A release may keep setup slack in hand (FLAT_SETUP_MIN, ns).
set setup_min [expr {[info exists ::env(FLAT_SETUP_MIN)] ? $::env(FLAT_SETUP_MIN) : 0.0}]
set failed [expr {[dict get $results setup] < $setup_min || [dict get $results hold] < 0 || $bare_nets > $partition_nets / 10}]
puts "flat: $label [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
