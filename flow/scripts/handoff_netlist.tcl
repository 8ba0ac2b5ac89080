# Hand-off netlist

# Keep the antenna diodes, whose pins load their nets in every timing
# session, and leave out the cells without a signal pin (fill).
read_db $::env(DESIGN_ODB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(NETLIST)
puts "handoff netlist: $::env(NETLIST) written without [llength $removed] masters that have no signal pin"
