# Manufacturability report on a saved layout

# Load the database named by RULES_DESIGN: an .odb as it stands, or a DEF on
# the LEF files listed in RULES_LEFS.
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

# Fail on any violation.
set violations [manufacturability::report]
exit [expr {$violations > 0}]
