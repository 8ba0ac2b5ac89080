# Port timing of the top, from its Liberty model or its routed netlist

# Any error fails the run, because sta -exit ends with 0 after one.
set label "(no view and corner)"
proc fail {message} {
    global label
    puts "model compare: $label FAIL: $message"
    exit 1
}

if {[catch {
    set view $::env(VIEW)
    set corner $::env(CORNER)
    set label "$view $corner"

    set inputs [concat $::env(LIBS) [list $::env(NETLIST) $::env(SDC)]]
    if {$view ne "model"} {
        lappend inputs $::env(SPEF)
    }
    foreach path $inputs {
        if {![file readable $path] || [file size $path] == 0} {
            fail "missing or empty input $path"
        }
    }
    file mkdir [file dirname $::env(RESULT)]
    puts "model compare: $label"

    foreach lib $::env(LIBS) {
        read_liberty $lib
    }

    # The model stands as one cell in a wrapper with the top's own ports.
    if {$view eq "model"} {
        set file [open $::env(NETLIST)]
        set ports {}
        set declarations {}
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
                lappend ports $name
                lappend declarations " $direction $range$name;"
            } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule|\w+\s+\\?\S+\s*\()} $line]} {
                break
            }
        }
        close $file
        if {![llength $ports]} {
            fail "no port declarations in $::env(NETLIST)"
        }
        set wrapper [file rootname $::env(RESULT)]_wrapper.v
        set file [open $wrapper w]
        puts $file "module tumut_eet_model ([join $ports {, }]);"
        puts $file [join $declarations "\n"]
        puts $file " tumut_eet u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design tumut_eet_model
    } else {
        read_verilog $::env(NETLIST)
        link_design tumut_eet
    }

    # The model's arcs start at the clock ports, so the budgets start there
    # too: the hand-off SDC is read without its reference pins, and then every
    # port delay and clock uncertainty is set to zero.
    set file [open $::env(SDC)]
    set text [read $file]
    close $file
    regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text
    if {[string first "-reference_pin" $text] >= 0} {
        fail "a reference pin in $::env(SDC) has a form that cannot be taken out"
    }
    set plain [file rootname $::env(RESULT)].sdc
    set file [open $plain w]
    puts $file $text
    close $file
    sta::redirect_string_begin
    set sdc_status [catch {read_sdc $plain} sdc_error]
    set sdc_messages [sta::redirect_string_end]
    if {$sdc_status} {
        fail "SDC not read: $sdc_error"
    }
    if {[regexp -line {^(Warning|Error).*$} $sdc_messages message]} {
        fail "SDC: $message"
    }

    if {$view ne "model"} {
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
    }

    # port groups and their clocks
    set groups {
        s_axis_in   clk_stream input  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}
        beam        clk_core   output {beam_*}
        s_axis_tready clk_stream output {s_axis_tready}
        status      clk_core   output {status_*}
    }
    set_clock_uncertainty 0 [all_clocks]
    foreach {group clock direction patterns} $groups {
        set ports [get_ports $patterns]
        if {![llength $ports]} {
            fail "no ports match $patterns"
        }
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $ports
        } else {
            set_output_delay 0 -clock $clock $ports
        }
    }

    # Each figure counts from the clock port's edge. Setup is the period less
    # the worst setup slack, hold the negated hold slack, and clock-to-output
    # the period less the setup slack (late) or the hold slack (early).
    set result [open $::env(RESULT) w]
    proc figure {group quantity value detail} {
        upvar result result
        global view corner
        if {![string is double -strict $value]} {
            fail "$group $quantity not a number: $value"
        }
        puts $result [format "%s\t%s\t%s\t%s\t%.4f\t%s" $group $quantity $corner $view $value $detail]
        puts [format "model compare: %-14s %-16s %-7s %-7s %8.4f ns  %s" $group $quantity $corner $view $value $detail]
    }
    proc worst_end {side args} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        return $worst
    }
    proc on_partition {end} {
        foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
            set instance [get_cells -quiet -of_objects $point]
            if {[llength $instance] && [get_property $instance ref_name] eq "eet_plane"} {
                return 1
            }
        }
        return 0
    }

    foreach {group clock direction patterns} $groups {
        set ports [get_ports $patterns]
        set period [get_property [get_clocks $clock] period]
        foreach {side quantity} {max setup min hold} {
            if {$direction eq "input"} {
                set end [worst_end $side -from $ports -to [get_clocks $clock]]
            } else {
                set end [worst_end $side -from [get_clocks $clock] -to $ports]
                set quantity [expr {$side eq "max" ? "clock_to_out_max" : "clock_to_out_min"}]
            }
            if {$end eq ""} {
                fail "no $side path for $group"
            }
            set slack [sta::time_sta_ui [$end slack]]
            if {$direction eq "input"} {
                set value [expr {$side eq "max" ? $period - $slack : -$slack}]
            } else {
                set value [expr {$side eq "max" ? $period - $slack : $slack}]
            }
            set detail "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
            if {$view ne "model" && [on_partition $end]} {
                append detail " (partition view)"
            }
            figure $group $quantity $value $detail
        }
    }

    # Insertion delay: the model's clock tree paths, against the early and
    # late arrival at the clock pins of the routed port registers.
    foreach clock {clk_core clk_stream} {
        if {$view eq "model"} {
            sta::redirect_string_begin
            report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 6
            set text [sta::redirect_string_end]
            set at [string first "rise -> rise" $text]
            if {$at < 0 || ![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} [string range $text $at end] -> low high]} {
                fail "report_clock_latency of $clock not understood"
            }
            figure $clock insertion_early $low "clock tree path"
            figure $clock insertion_late $high "clock tree path"
        } else {
            set pins {}
            foreach {group group_clock direction patterns} $groups {
                if {$group_clock ne $clock} continue
                set ports [get_ports $patterns]
                if {$direction eq "input"} {
                    set found [get_fanout -from $ports -endpoints_only -flat]
                } else {
                    set found [get_fanin -to $ports -startpoints_only -flat]
                }
                foreach pin $found {
                    set instance [get_cells -quiet -of_objects $pin]
                    if {![llength $instance] || [get_property $instance ref_name] eq "eet_plane"} continue
                    if {[llength [get_pins -quiet -of_objects $instance -filter "direction == output && is_clock == 1"]]} continue
                    foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"] {
                        dict set pins [get_full_name $clock_pin] $clock_pin
                    }
                }
            }
            if {![dict size $pins]} {
                fail "no port registers on $clock"
            }
            # The path search above has updated the timing. sta 3.1 crashed
            # here when a pin's arrival was the first thing asked of it.
            set early {}
            set late {}
            dict for {name pin} $pins {
                lappend early [get_property $pin arrival_min_rise]
                lappend late [get_property $pin arrival_max_rise]
            }
            # note the partitions that this clock reaches
            set detail "[dict size $pins] port registers"
            set partitions 0
            foreach instance [get_cells -filter "ref_name == eet_plane"] {
                foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
                    if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
                        incr partitions
                    }
                }
            }
            if {$partitions} {
                append detail ", clock reaches $partitions partition clock pins"
            }
            figure $clock insertion_early [tcl::mathfunc::min {*}$early] $detail
            figure $clock insertion_late [tcl::mathfunc::max {*}$late] $detail
        }
    }
    close $result
    puts "model compare: $label written to $::env(RESULT)"
} error]} {
    fail $error
}
