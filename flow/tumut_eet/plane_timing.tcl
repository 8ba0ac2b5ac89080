# Preliminary partition timing view

# Write a timing view of the placed partition at one corner, for the top's
# synthesis and placement until the partition's own views exist. The
# partition's SDC is read without its driving cells, which the view would
# otherwise count into every arc.
set sdc_lines {}
set sdc [open $::env(PLANE_SDC)]
foreach line [split [read $sdc] "\n"] {
    if {![string match set_driving_cell* $line]} { lappend sdc_lines $line }
}
close $sdc
set plain_sdc [file rootname $::env(LIB)].sdc
set sdc [open $plain_sdc w]
puts $sdc [join $sdc_lines "\n"]
close $sdc

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $plain_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name eet_plane_$::env(CORNER) $::env(LIB)
