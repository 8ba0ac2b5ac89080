# Placed netlist

read_db $::env(DESIGN_ODB)
write_verilog $::env(NETLIST)

# Write a copy without the scan outputs for the equivalence check. The RTL
# ties them low, and the chains that drive them now exist only in layout.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(CHECK_NETLIST)
