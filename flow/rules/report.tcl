# Manufacturability report on a saved layout

# Load the database named by RULES_DESIGN: an .odb as it stands, or a DEF on
# the LEF files listed in RULES_LEFS.
#
# RULES_TRUNK_BLOCKS, where set, names the hardened blocks whose clock pin
# feeds a tree of their own, in place of the default (eet_plane); the nets to
# their clock pins are then trunk nets. Set it empty to name none.
# RULES_LEAF_BLOCKS, where set, names the hardened blocks whose clock pins are
# leaves, a PHY say; the nets to them are leaf nets. The report fails on a
# placed block with clock pins that neither names, the kit's memories aside,
# and on a block that both name.
# RULES_NETS, where set, is a file that gets every clock net, one a line, as
# 'clock NAME trunk' or 'clock NAME leaf'.
set design $::env(RULES_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(RULES_LEFS) {
        read_lef $lef
    }
    read_def $design
}

source [file join [file dirname [info script]] manufacturability.tcl]

set options {}
if {[info exists ::env(RULES_TRUNK_BLOCKS)]} {
    lappend options -trunk_blocks $::env(RULES_TRUNK_BLOCKS)
}
if {[info exists ::env(RULES_LEAF_BLOCKS)]} {
    lappend options -leaf_blocks $::env(RULES_LEAF_BLOCKS)
}
if {[info exists ::env(RULES_NETS)] && $::env(RULES_NETS) ne ""} {
    lappend options -nets $::env(RULES_NETS)
}

# Fail on any violation, and on a setting that the report refuses.
if {[catch {manufacturability::report {*}$options} violations]} {
    puts "error: $violations"
    puts "result FAIL error"
    exit 1
}
exit [expr {$violations > 0}]
