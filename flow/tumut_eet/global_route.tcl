# Global routing layers

source [file join [file dirname [file normalize [info script]]] .. scripts corner_rc.tcl]
source [file join [file dirname [file normalize [info script]]] rules.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# clock trunks on Metal4 and Metal5
source $::env(CLOCK_TRUNK_TCL)
