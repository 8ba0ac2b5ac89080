# Flat design across the hierarchy

# Link the top's routed netlist with the partition's, so that every register
# of both levels is timed on one clock tree, and annotate each level with its
# own extracted wires: the partitions by their instance path.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PLANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tumut_eet

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach partition {u_plane_c u_plane_m u_plane_y u_plane_k} {
    read_spef -path $partition $::env(PLANE_SPEF)
}
report_parasitic_annotation
puts "flat: [llength [get_cells -hierarchical *]] cells linked, [llength [all_registers -clock_pins]] register clock pins"
