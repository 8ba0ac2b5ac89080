# SRAM read data endpoints

# Any error fails the check, because the tool ends with 0 after one.
proc fail {message} {
    puts "dout endpoints: FAIL: $message"
    exit 1
}

if {[catch {
    set word_bits 64
    set started [clock milliseconds]

    # check the inputs
    foreach name {LIBS NETLISTS TOP_MODULE REPORT} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            fail "$name not given"
        }
    }
    foreach path [concat $::env(LIBS) $::env(NETLISTS)] {
        if {![file readable $path] || [file size $path] == 0} {
            fail "missing or empty input $path"
        }
    }
    set top $::env(TOP_MODULE)
    puts "dout endpoints: $top from [join $::env(NETLISTS) {, }]"

    # read and link
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    if {![link_design $top]} {
        fail "$top not linked"
    }

    # An instance without a Liberty cell has no arcs to trace through, so
    # every leaf instance must have one.
    set leaves 0
    set empty {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        incr leaves
        if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
            lappend empty "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    if {[llength $empty]} {
        fail "[llength $empty] instances without a Liberty cell, first [lindex $empty 0]"
    }
    puts "dout endpoints: $leaves leaf instances read and linked in [expr {([clock milliseconds] - $started) / 1000.0}] s"

    # find the SRAMs
    set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
    if {[llength $srams] == 0} {
        fail "no SRAM (RM_IHPSG13_1P_*) in $top"
    }

    # register data pins, to tell D from clock, reset and scan pins
    set data_pins [dict create]
    foreach pin [all_registers -edge_triggered -data_pins] {
        dict set data_pins [get_full_name $pin] 1
    }

    # trace every read data bit
    set traced [clock milliseconds]
    set report [open $::env(REPORT) w]
    puts $report "sram,master,bank,bit,endpoint,cell,verdict,reason"
    set problems {}
    set rows {}
    set pin_count 0
    set endpoint_count 0
    set by_name [dict create]
    foreach cell $srams {
        dict set by_name [get_full_name $cell] $cell
    }
    foreach sram [lsort -dictionary [dict keys $by_name]] {
        set cell [dict get $by_name $sram]
        set master [get_property $cell ref_name]
        if {[regexp {^(.*)u_line_store\.g_bank\[(\d+)\]\.u_memory\.u_macro$} $sram -> prefix bank]} {
            set expected "capture register of bank $bank"
        } else {
            set prefix ""
            set bank ""
            lappend problems "$sram is not a line store SRAM (u_line_store.g_bank\[b\].u_memory.u_macro)"
        }

        # The word must be whole, so every bit is found and traced.
        set bits [dict create]
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {[string match A_DOUT* $name]} {
                if {![regexp {^A_DOUT\[(\d+)\]$} $name -> bit]} {
                    fail "read data pin $sram/$name not read as A_DOUT\[bit\]"
                }
                dict set bits $bit $pin
            }
        }
        set missing {}
        for {set bit 0} {$bit < $word_bits} {incr bit} {
            if {![dict exists $bits $bit]} {
                lappend missing $bit
            }
        }
        if {[llength $missing] || [dict size $bits] != $word_bits} {
            lappend problems "$sram has [dict size $bits] read data bits, not $word_bits (missing [join $missing { }])"
        }

        set sram_endpoints 0
        set captures 0
        set others 0
        set unreached 0
        foreach bit [lsort -integer [dict keys $bits]] {
            set pin [dict get $bits $bit]
            set pin_name [get_full_name $pin]
            incr pin_count

            # Trace through every arc, constant ones included, so that a tie
            # cell's value hides no path.
            set endpoints [dict create]
            foreach endpoint [get_fanout -from $pin -flat -endpoints_only -trace_arcs all] {
                set endpoint_name [get_full_name $endpoint]
                if {$endpoint_name ne $pin_name} {
                    dict set endpoints $endpoint_name $endpoint
                }
            }
            if {[dict size $endpoints] == 0} {
                incr unreached
                lappend problems "$pin_name reaches no endpoint"
                puts $report [join [list $sram $master $bank $bit none "" fail "no fanout"] ,]
                continue
            }

            foreach endpoint_name [lsort -dictionary [dict keys $endpoints]] {
                set endpoint [dict get $endpoints $endpoint_name]
                set cell_master ""
                if {[get_property $endpoint is_port]} {
                    set reason "output port"
                } else {
                    set instance [get_full_name [get_cells -of_objects $endpoint]]
                    set cell_master [get_property [get_cells -of_objects $endpoint] ref_name]
                    set lib_pin [get_property $endpoint lib_pin_name]
                    if {[get_property $endpoint is_register_clock]} {
                        set reason "register clock pin"
                    } elseif {![dict exists $data_pins $endpoint_name]} {
                        set reason "not a register data pin"
                    } elseif {$lib_pin ne "D"} {
                        set reason "register pin $lib_pin"
                    } elseif {$bank eq ""} {
                        set reason "SRAM outside the line store"
                    } elseif {![regexp {^(.*)u_line_store\.g_bank\[(\d+)\]\.capture\[\d+\](\$_[A-Za-z0-9_]+)?$} \
                                    $instance -> capture_prefix capture_bank]
                              || $capture_prefix ne $prefix || $capture_bank ne $bank} {
                        set reason "not a $expected"
                    } else {
                        set reason ""
                    }
                }
                incr endpoint_count
                incr sram_endpoints
                if {$reason eq ""} {
                    incr captures
                    puts $report [join [list $sram $master $bank $bit $endpoint_name $cell_master pass capture] ,]
                } else {
                    incr others
                    lappend problems "$pin_name reaches $endpoint_name ($reason)"
                    puts $report [join [list $sram $master $bank $bit $endpoint_name $cell_master fail $reason] ,]
                }
            }
        }
        lappend rows [list $sram $master [dict size $bits] $sram_endpoints $captures $others $unreached]
    }
    close $report
    puts [format "dout endpoints: %d pins traced in %.1f s" $pin_count [expr {([clock milliseconds] - $traced) / 1000.0}]]

    # table by SRAM
    set format "dout endpoints: %-52s %-32s %4s %9s %7s %5s %9s"
    puts [format $format sram master pins endpoints capture other no_fanout]
    foreach row $rows {
        puts [format $format {*}$row]
    }
    puts "dout endpoints: every endpoint in $::env(REPORT)"

    # verdict
    set summary "[llength $srams] SRAMs, $pin_count pins, $endpoint_count endpoints"
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 19] {
            puts "dout endpoints: $problem"
        }
        if {[llength $problems] > 20} {
            puts "dout endpoints: and [expr {[llength $problems] - 20}] more"
        }
        puts "dout endpoints: FAIL, $summary, [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
        exit 1
    }
    puts "dout endpoints: PASS, $summary"
    exit 0
} error]} {
    fail $error
}
