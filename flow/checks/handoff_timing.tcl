# Hand-off timing against sign-off

# Any error fails the check, because sta -exit ends with 0 after one.
set label "(no mode and corner)"
proc fail {message} {
    global label
    puts "handoff timing: $label FAIL: $message"
    exit 1
}

if {[catch {
    set label "$::env(MODE) $::env(CORNER)"
    set tolerance [expr {$::env(TOLERANCE_PS) / 1000.0}]

    # check the inputs
    set inputs [concat $::env(LIBS) [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(SIGNOFF_FACTS)]]
    foreach path $inputs {
        if {![file readable $path] || [file size $path] == 0} {
            fail "missing or empty input $path"
        }
    }
    puts "handoff timing: $label, [file tail $::env(SDC)] with [file tail $::env(SPEF)]"

    # read the hand-off netlist and views
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design tumut_eet

    # The SDC must read without a single warning, so that no port, clock or
    # reference pin is quietly lost.
    sta::redirect_string_begin
    set sdc_status [catch {read_sdc $::env(SDC)} sdc_error]
    set sdc_messages [sta::redirect_string_end]
    if {$sdc_status} {
        fail "SDC not read: $sdc_error"
    }
    if {[regexp -line {^(Warning|Error).*$} $sdc_messages message]} {
        fail "SDC: $message"
    }

    # Every name of the SPEF must be found, antenna diodes included.
    sta::redirect_string_begin
    set spef_status [catch {read_spef $::env(SPEF)} spef_error]
    set spef_messages [sta::redirect_string_end]
    if {$spef_status} {
        fail "SPEF not read: $spef_error"
    }
    foreach line [split $spef_messages "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "SPEF: $line"
        }
    }

    # time as the sign-off does
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            fail "clock [get_name $clock] is not propagated by the SDC"
        }
    }

    # read the sign-off figures: the worst slack of each side, and the slack
    # of every endpoint that it lists
    set facts [open $::env(SIGNOFF_FACTS)]
    set signoff {}
    set endpoints {}
    while {[gets $facts line] >= 0} {
        if {[regexp {^worst\t(max|min)\t(\S+)$} $line -> side value]} {
            if {![string is double -strict $value]} {
                fail "sign-off figure not a number: $line"
            }
            dict set signoff $side $value
        } elseif {[string match "slack\t*" $line]} {
            set fields [split $line "\t"]
            if {[llength $fields] < 6 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 4]]} {
                fail "sign-off slack line not read: $line"
            }
            lassign $fields unused side check unused value endpoint
            set key [list $side $endpoint]
            if {![dict exists $endpoints $key] || $value < [dict get $endpoints $key]} {
                dict set endpoints $key $value
            }
        }
    }
    close $facts
    if {![dict size $endpoints]} {
        fail "no endpoint slack in $::env(SIGNOFF_FACTS)"
    }

    # compare setup and hold
    set failed 0
    set result [open $::env(RESULT) w]
    foreach {kind side} {setup max hold min} {
        if {![dict exists $signoff $side]} {
            fail "no 'worst $side' line in $::env(SIGNOFF_FACTS)"
        }
        set reference [dict get $signoff $side]
        set slack [worst_slack -$side]
        if {![string is double -strict $slack]} {
            fail "$kind slack not a number: $slack"
        }
        set difference [expr {$slack - $reference}]
        set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        set line [format "%s\t%s\t%s\t%.6f\t%.6f\t%.1f\t%s" \
            $::env(MODE) $::env(CORNER) $kind $slack $reference [expr {$difference * 1000}] $verdict]
        puts $result $line
        puts [format "handoff timing: %s %s WNS %.4f ns, sign-off %.4f ns, difference %+.1f ps (tolerance %s ps) %s" \
            $label $kind $slack $reference [expr {$difference * 1000}] $::env(TOLERANCE_PS) $verdict]
    }

    # compare the slack of every endpoint that the sign-off lists, so that a
    # wrong budget on a port path fails even where it is not the worst
    set compared 0
    set worst_difference 0.0
    set misses {}
    dict for {key reference} $endpoints {
        lassign $key side endpoint
        if {[string first / $endpoint] >= 0} {
            set object [get_pins -quiet [list $endpoint]]
        } else {
            set object [get_ports -quiet [list $endpoint]]
        }
        if {[llength $object] != 1} {
            fail "endpoint $endpoint of the sign-off not found in the netlist"
        }
        set slack [get_property $object slack_$side]
        if {![string is double -strict $slack]} {
            fail "no $side slack at $endpoint: $slack"
        }
        set difference [expr {$slack - $reference}]
        if {abs($difference) > abs($worst_difference)} {
            set worst_difference $difference
        }
        if {abs($difference) > $tolerance} {
            lappend misses [format "%s %s %.4f against %.4f" $side $endpoint $slack $reference]
        }
        incr compared
    }
    set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
    if {[llength $misses]} {
        set failed 1
    }
    puts $result [format "%s\t%s\tendpoints\t%d\t%d\t%.1f\t%s" \
        $::env(MODE) $::env(CORNER) $compared [llength $misses] [expr {$worst_difference * 1000}] $verdict]
    puts [format "handoff timing: %s endpoints %d compared, %d beyond the tolerance, largest difference %+.1f ps %s" \
        $label $compared [llength $misses] [expr {$worst_difference * 1000}] $verdict]
    foreach miss [lrange $misses 0 4] {
        puts "handoff timing: $label   $miss"
    }
    close $result
    report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(REPORT)
    report_checks -path_delay min -format full_clock_expanded -digits 4 >> $::env(REPORT)
    puts "handoff timing: $label [expr {$failed ? "FAIL" : "PASS"}]"
    exit $failed
} error]} {
    fail $error
}
