# Spare clock gates and repair after the clock tree, wide-format derivative

# clock buffers off the Metal4 straps, then the product's spare gates and repair
source [file join [file dirname [file normalize [info script]]] .. scripts clock_buffers.tcl]
source [file join [file dirname [file normalize [info script]]] .. eet_plane spares_cts.tcl]
