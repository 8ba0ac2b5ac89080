# Repair after the clock tree, wide-format derivative

# clock buffers off the Metal4 straps, then the product's repair
source [file join [file dirname [file normalize [info script]]] .. scripts clock_buffers.tcl]
source [file join [file dirname [file normalize [info script]]] .. tumut_eet post_cts.tcl]
