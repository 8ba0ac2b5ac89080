# Wire values by corner

# Sign-off extracts the slow corner with 12 % more wire capacitance and the
# fast corner with 12 % less than the rules' nominal values. Give the
# estimates behind every repair the same spread, so that the flow repairs
# against the parasitics that sign-off reads.
namespace eval corner_rc {
    variable calls {}
    proc set_layer_rc {args} { lappend ::corner_rc::calls [list set_layer_rc {*}$args] }
    proc set_wire_rc {args} { lappend ::corner_rc::calls [list set_wire_rc {*}$args] }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# scale each platform value for its corner
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach call $corner_rc::calls {
        set scaled {}
        set scale_next 0
        foreach word [lrange $call 1 end] {
            if {$scale_next} {
                set word [expr {$word * $scale}]
            }
            set scale_next [expr {$word in {-capacitance -h_capacitance -v_capacitance}}]
            lappend scaled $word
        }
        [lindex $call 0] {*}$scaled -corner $corner
    }
}
puts "corner_rc: wire capacitance scaled by 1.12 at slow and 0.88 at fast ([llength $corner_rc::calls] settings)"
