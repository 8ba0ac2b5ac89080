# Inputs of a sign-off power run

proc power_fail {tag message} {
    puts "$tag: FAIL, $message"
    exit 1
}

# Read an activity file into ::so::activity, by instance.pin with the
# escapes of the layout's names dropped: toggles per second and duty. Only
# its settings are taken, never the commands that follow them.
proc read_activity {tag path} {
    if {![file readable $path] || [file size $path] == 0} {
        power_fail $tag "missing or empty $path"
    }
    namespace eval ::so {}
    set file [open $path]
    set count 0
    while {[gets $file line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            eval $line
            incr count
        }
    }
    close $file
    if {$count == 0} {
        power_fail $tag "no activity in $path"
    }
}

# set_pin_activity PIN, TOGGLES_PER_SECOND, DUTY, with the time in nanoseconds
proc set_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

# Set every pin and port that the activity file names, with the time in
# nanoseconds. Returns the pins annotated and the pins in all.
proc apply_activity {tag path} {
    read_activity $tag $path
    set_cmd_units -time ns
    set annotated 0
    set pins 0
    foreach pin [get_pins -hierarchical *] {
        incr pins
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($key)]} {
            set_pin_activity $pin {*}$::so::activity($key)
            incr annotated
        }
    }
    foreach port [get_ports *] {
        set key [string map {\\ {} / .} [get_full_name $port]]
        if {[info exists ::so::activity($key)] && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density [expr {[lindex $::so::activity($key) 0] * 1e-9}] \
                -duty [lindex $::so::activity($key) 1]
        }
    }
    puts "$tag: $annotated of $pins pins annotated from $path"
    return [list $annotated $pins]
}

# Read a SPEF with its own divider, then go back to the slash that the
# port and pin names are written with.
proc read_wires {spef} {
    set divider /
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $file
    if {$divider eq "/"} {
        read_spef $spef
        return
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# read the run's cells, layout, wires, port loads and activity
proc read_power_run {tag run} {
    set libs [concat $::env(POWER_CELLS) [lsort [glob -nocomplain $run/power/macro*.lib]]]
    set spef $run/parasitics/$::env(POWER_CORNER).spef
    foreach path [concat $libs $run/layout/final.odb $spef $run/power/ports.sdc $run/activity/activity.tcl] {
        if {![file readable $path] || [file size $path] == 0} {
            power_fail $tag "missing or empty $path"
        }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $run/layout/final.odb
    read_wires $spef

    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $run/power/ports.sdc

    apply_activity $tag $run/activity/activity.tcl
    puts "$tag: [llength $libs] Liberty files read"
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}
