# Timing through the changed nets, at one corner and mode

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival (-reference_pin), which
# needs the propagated tree: the SDC is read again once the clocks exist.
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Sign-off holds scan_en low in the functional mode, where the SDC leaves it
# free for the layout's hold repair.
if {$::env(MODE) eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# worst slack through any pin of each changed net that the layout has
set stream [open $::env(CHANGED_NETS)]
set names {}
foreach line [split [string trim [read $stream]] "\n"] {
    lappend names [lindex $line 0]
}
close $stream

set out [open $::env(RESULT) w]
puts $out "net,setup_ns,hold_ns"
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out "$name,,"
        continue
    }
    set setup ""
    set hold ""
    foreach pin [get_pins -quiet -of_objects $net] {
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {[string is double -strict $max] && abs($max) < 1e6 && ($setup eq "" || $max < $setup)} {
            set setup $max
        }
        if {[string is double -strict $min] && abs($min) < 1e6 && ($hold eq "" || $min < $hold)} {
            set hold $min
        }
    }
    puts $out "$name,[expr {$setup eq "" ? "" : [format %.3f $setup]}],[expr {$hold eq "" ? "" : [format %.3f $hold]}]"
}
close $out
puts "metal timing: [llength $names] nets, $::env(RESULT)"
