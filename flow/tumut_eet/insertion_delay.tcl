# Clock insertion delay through the hierarchy

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
set limit $::env(INSERTION_LIMIT)

# Latest clock arrival at every register and SRAM clock pin of both levels,
# and at the partitions' own clock pins, by clock.
set report [open $::env(REPORT) w]
puts $report "clock insertion delay, $::env(CORNER) corner, limit $limit ns"
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest 0.0
    set latest_pin ""
    set count 0
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        incr count
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    set verdict [expr {$count && $latest <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    set line [format "%s: %d clock pins, latest %.3f ns at %s, %s" $name $count $latest $latest_pin $verdict]
    puts $report $line
    puts "insertion delay: $line"
}

# the top's share, up to each partition's clock pin
set pin_limit $::env(PLANE_PIN_LIMIT)
foreach partition {u_plane_c u_plane_m u_plane_y u_plane_k} {
    set arrival [get_property [get_pins $partition/clk_core] arrival_max_rise]
    set verdict [expr {$arrival <= $pin_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    set line [format "%s/clk_core: %.3f ns, limit %.1f ns, %s" $partition $arrival $pin_limit $verdict]
    puts $report $line
    puts "insertion delay: $line"
}
# the partitions' share, from each one's clock pin to its latest register,
# where a limit is given
if {[info exists ::env(PLANE_SHARE_LIMIT)] && $::env(PLANE_SHARE_LIMIT) ne ""} {
    set share_limit $::env(PLANE_SHARE_LIMIT)
    foreach partition {u_plane_c u_plane_m u_plane_y u_plane_k} {
        set entry [get_property [get_pins $partition/clk_core] arrival_max_rise]
        set latest 0.0
        set latest_pin ""
        foreach pin [all_registers -clock clk_core -clock_pins] {
            set name [get_full_name $pin]
            if {![string match $partition/* $name]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin $name
            }
        }
        set share [expr {$latest - $entry}]
        set verdict [expr {$latest_pin ne "" && $share <= $share_limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { set failed 1 }
        set line [format "%s inside: %.3f ns to %s, limit %.1f ns, %s" $partition $share $latest_pin $share_limit $verdict]
        puts $report $line
        puts "insertion delay: $line"
    }
}
close $report
exit $failed
