# SRAM power by pin group

source [file join [file dirname [info script]] power_inputs.tcl]

if {[catch {
    set run $::env(RUN)
    set out $::env(OUT)
    file mkdir $out
    read_power_run "sram power" $run
    set scene [sta::cmd_scene]

    set file [open $out/sram.tsv w]
    puts $file "sram\tstate\tpart\tvalue"
    set srams [get_cells -quiet -hierarchical * -filter "is_memory == 1"]
    if {[llength $srams] == 0} {
        close $file
        puts "sram power: no SRAM at this level"
        puts "sram power: written to $out"
        exit 0
    }

    # pin groups, the first that matches takes the pin
    set groups {
        A_CLK {A_CLK}
        A_ADDR {A_ADDR*}
        A_DIN {A_DIN*}
        A_BM {A_BM*}
        A_MEN {A_MEN}
        A_WEN/A_REN {A_WEN A_REN}
        A_DOUT {A_DOUT*}
        other {*}
    }

    # Take each pin's activity from the file itself, because the pin
    # property gives the duty to three places only.
    set members [dict create]
    set annotated [dict create]
    foreach sram $srams {
        foreach pin [get_pins -of_objects $sram] {
            set port [get_property $pin lib_pin_name]
            set key [string map {\\ {} / .} [get_full_name $pin]]
            if {![info exists ::so::activity($key)]} {
                continue
            }
            dict set annotated $pin $::so::activity($key)
            foreach {group patterns} $groups {
                if {[lsearch -exact [lmap pattern $patterns {string match $pattern $port}] 1] >= 0} {
                    dict lappend members $group $pin
                    break
                }
            }
            if {$port eq "A_MEN"} {
                set enable($sram) $pin
            }
        }
        if {![info exists enable($sram)]} {
            power_fail "sram power" "no activity for the A_MEN pin of [plain_name $sram]"
        }
    }
    puts "sram power: [llength $srams] SRAMs, [dict size $annotated] pins annotated"

    # set_pins PINS, DENSITY, DUTIES: the density given ("" for the
    # annotated one) and each pin's duty from DUTIES or the file
    proc set_pins {pins density duties} {
        foreach pin $pins {
            lassign [dict get $::annotated $pin] annotated_density duty
            if {[dict exists $duties $pin]} {
                set duty [dict get $duties $pin]
            }
            set_pin_activity $pin [expr {$density eq "" ? $annotated_density : $density}] $duty
        }
    }

    proc write_powers {state part} {
        foreach sram $::srams {
            set power [sta::instance_power $sram $::scene]
            puts $::file [join [list [plain_name $sram] $state $part [format %.12e [lindex $power 3]]] \t]
        }
    }

    # Every Liberty condition of the SRAM is a product of pin duties, so its
    # power is linear in the duty of A_MEN. The workload state keeps the
    # annotated duty, the idle state holds A_MEN low, and the power drawn in
    # idle cycles is (1 - duty) times the idle state's.
    foreach sram $srams {
        set pin $enable($sram)
        puts $file [join [list [plain_name $sram] workload men_duty [lindex [dict get $annotated $pin] 1]] \t]
        puts $file [join [list [plain_name $sram] workload men_density [lindex [dict get $annotated $pin] 0]] \t]
    }
    set all_pins [dict keys $annotated]
    foreach state {workload idle} {
        set duties [dict create]
        if {$state eq "idle"} {
            foreach sram $srams {
                dict set duties $enable($sram) 0.0
            }
        }
        set_pins $all_pins "" $duties
        write_powers $state total

        # zero one group's toggle rate at a time
        dict for {group pins} $members {
            set_pins $pins 0 $duties
            write_powers $state $group
            set_pins $pins "" $duties
        }
        set_pins $all_pins 0 $duties
        write_powers $state still
        puts "sram power: state $state done"
    }
    set_pins $all_pins "" [dict create]
    write_powers restored total
    close $file
    puts "sram power: written to $out"
} message]} {
    puts $::errorInfo
    puts "sram power: FAIL, $message"
    exit 1
}
