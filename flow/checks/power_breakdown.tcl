# Power of each instance by report_power group

source [file join [file dirname [info script]] power_inputs.tcl]

# The tool ends with 0 after an error, so every error must end in exit 1.
if {[catch {
    set run $::env(RUN)
    set out $::env(OUT)
    file mkdir $out
    read_power_run breakdown $run
    set scene [sta::cmd_scene]

    # report the groups as the run has them
    report_power -digits 6
    set file [open $out/design.tsv w]
    puts $file "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set values [sta::design_power $scene]
    foreach group {total sequential combinational clock macro pad} {
        puts $file [join [concat $group [lrange $values 0 3]] \t]
        set values [lrange $values 4 end]
    }

    # save each leaf instance's power
    set instances [sta::network_leaf_instances]
    foreach instance $instances {
        set power($instance) [sta::instance_power $instance $scene]
    }
    puts "breakdown: [llength $instances] leaf instances"

    # Halve the toggle rate of every register clock pin and take twice the
    # drop as the clock pins' own power. The clock-to-output arcs keep their
    # weight, because the reset pins toggle at a far lower rate.
    set clock_pins [get_pins -quiet -of_objects [all_registers -cells] -filter "is_register_clock == 1"]
    set full [lindex [sta::design_power $scene] 3]
    foreach pin $clock_pins {
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} {
            power_fail breakdown "no activity for the register clock pin $key"
        }
        lassign $::so::activity($key) density duty
        set saved($pin) [list $density $duty]
        set_pin_activity $pin [expr {$density / 2.0}] $duty
    }
    set half [lindex [sta::design_power $scene] 3]
    foreach pin $clock_pins {
        set_pin_activity $pin {*}$saved($pin)
    }
    set restored [lindex [sta::design_power $scene] 3]
    if {abs($restored - $full) > 1e-6 * $full} {
        power_fail breakdown "activity not restored after the clock pin run ($restored W against $full W)"
    }
    puts $file [join [list register_clock_pins - - - [expr {2.0 * ($full - $half)}]] \t]
    puts $file [join [list register_clock_pin_count - - - [llength $clock_pins]] \t]
    close $file

    # write each leaf pin's net for the unit table
    set file [open $out/pins.tsv w]
    puts $file "instance\tpin\tdirection\tnet"
    foreach instance $instances {
        set name [plain_name $instance]
        foreach pin [get_pins -quiet -of_objects $instance] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            puts $file [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] [plain_name $net]] \t]
        }
    }
    close $file

    # Group as report_power does, with the mode's clocks defined only now
    # because a defined clock gives every pin on its network the clock's own
    # toggle rate and would change the powers above. Every macro output is
    # disabled, because the SRAM view's combinational arc from A_CLK would
    # carry the clock into the read data.
    source $run/power/mode.sdc
    set macros {}
    foreach instance $instances {
        set master [[sta::sta_to_db_inst $instance] getMaster]
        if {[get_property $instance is_memory] || [get_property $instance is_macro] || [$master isBlock]} {
            lappend macros $instance
            set is_macro($instance) 1
        }
    }
    set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
    if {[llength $macro_outputs]} {
        set_disable_timing $macro_outputs
    }
    foreach register [all_registers -cells] {
        set is_register($register) 1
    }
    set file [open $out/instances.tsv w]
    puts $file "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set counts [dict create]
    foreach instance $instances {
        set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
        if {[info exists is_macro($instance)]} {
            set group macro
        } elseif {[llength $outputs] == 0} {
            set group physical
        } elseif {[llength [lmap pin $outputs {if {[sta::is_clock $pin]} continue; set pin}]] == 0} {
            set group clock
        } elseif {[info exists is_register($instance)]} {
            set group sequential
        } else {
            set group combinational
        }
        dict incr counts $group
        puts $file [join [concat [plain_name $instance] [get_property $instance ref_name] $group $power($instance)] \t]
    }
    close $file
    puts "breakdown: groups $counts"

    # Walk each clock from its source. Buffers and inverters stay in the
    # group of the net that drives them, a clock gate starts a group of its
    # own, and any other pin ends the walk.
    set file [open $out/clock_tree.tsv w]
    puts $file "kind\tgroup\tinstance\tcell\tpin"
    set roots {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_ports -quiet [get_full_name $source]] eq ""} {
                power_fail breakdown "clock [get_name $clock] has the source [get_full_name $source], not a port"
            }
            lappend roots [get_full_name $source]
        }
    }
    if {[llength $roots] == 0} {
        power_fail breakdown "no clock in $run/power/mode.sdc"
    }
    proc walk {file net group} {
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
        set count 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set instance [get_cells -of_objects $pin]
            set name [plain_name $instance]
            if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                set kind buffer
            } elseif {[get_property $instance is_clock_gate]} {
                set kind gate
            } else {
                set kind load
            }
            puts $file [join [list $kind $group $name [get_property $instance ref_name] [get_property $pin lib_pin_name]] \t]
            incr count
            if {$kind eq "load"} {
                continue
            }
            set next [expr {$kind eq "gate" ? $name : $group}]
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                incr count [walk $file [get_nets -quiet -of_objects $output] $next]
            }
        }
        return $count
    }
    foreach root [lsort -unique $roots] {
        puts $file [join [list root $root $root - -] \t]
        set net [get_nets -quiet $root]
        if {$net eq ""} {
            power_fail breakdown "no net of the clock port's name $root"
        }
        set count [walk $file $net $root]
        puts "breakdown: clock $root walked, $count pins"
    }
    close $file
    puts "breakdown: written to $out"
} message]} {
    puts $::errorInfo
    puts "breakdown: FAIL, $message"
    exit 1
}
