# Power estimate on a layout database of the flow

source [file join [file dirname [info script]] power_inputs.tcl]

if {[catch {
    set tag "power estimate"
    set design $::env(DESIGN)
    foreach path [concat $::env(POWER_LIBS) $design $::env(PORTS_SDC)] {
        if {![file readable $path] || [file size $path] == 0} {
            power_fail $tag "missing or empty $path"
        }
    }
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
    set parasitics $::env(PARASITICS)

    # A database of the flow is written out as DEF, with its routing
    # guides, for a tool that does not read the flow's database schema.
    if {[file extension $design] eq ".odb"} {
        read_db $design
        if {[info exists ::env(EXPORT)] && $::env(EXPORT) ne ""} {
            write_def $::env(EXPORT).def
            if {$parasitics eq "global_routing"} {
                write_guides $::env(EXPORT).guide
            }
        }
    } else {
        foreach lef $::env(LEFS) {
            read_lef $lef
        }
        read_def $design
        if {$parasitics eq "global_routing"} {
            read_guides [file rootname $design].guide
        }
    }

    # wires as the flow estimates them at this stage, or its own SPEF
    source $::env(PLATFORM_DIR)/setRC.tcl
    switch -glob -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        spef=* {
            read_wires [string range $parasitics 5 end]
        }
        default {
            power_fail $tag "unknown parasitics $parasitics"
        }
    }

    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $::env(PORTS_SDC)
    lassign [apply_activity $tag $::env(ACTIVITY)] annotated pins

    # keep report_power's own table and take its group lines from it
    set report [file rootname $::env(RESULT)].rpt
    report_power -digits 6 > $report
    set file [open $report]
    set text [read $file]
    close $file
    set out [open $::env(RESULT) w]
    puts $out [join {database parasitics annotated pins group internal_w switching_w leakage_w total_w} \t]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            power_fail $tag "no $group line in $report"
        }
        puts $out [join [list $design [lindex [split $parasitics =] 0] $annotated $pins [string tolower $group] \
            $internal $switching $leakage $total] \t]
    }
    close $out
    puts "$tag: [format %.4f [expr {$total * 1e3}]] mW on $design with $parasitics parasitics"
} message]} {
    puts $::errorInfo
    puts "power estimate: FAIL, $message"
    exit 1
}
