# Partition views for the top

# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The SDC is read
# without its driving cells, which the view would otherwise count into every
# arc.
set corner $::env(CORNER)
set sdc_lines {}
set sdc [open $::env(PLANE_SDC)]
foreach line [split [read $sdc] "\n"] {
    if {![string match set_driving_cell* $line]} {
        lappend sdc_lines $line
    }
}
close $sdc
set plain_sdc $::env(VIEWS_DIR)/eet_plane_views.sdc
set sdc [open $plain_sdc w]
puts $sdc [join $sdc_lines "\n"]
close $sdc

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $plain_sdc
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)

# The top's tree drives the clock pin, so the view holds the partition's own
# insertion delay alone.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name eet_plane_$corner $::env(VIEWS_DIR)/eet_plane_$corner.lib
puts "views: eet_plane_$corner.lib written"

# The abstract is the same at every corner and comes with the slow view. It
# leaves the reserved Metal5 tracks open.
if {$corner eq "slow"} {
    set abstract_lef $::env(VIEWS_DIR)/eet_plane.lef
    source [file join [file dirname [info script]] .. scripts abstract.tcl]
    puts "views: eet_plane.lef written"
}
