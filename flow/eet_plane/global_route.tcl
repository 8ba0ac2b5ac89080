# Global routing layers

source [file join [file dirname [file normalize [info script]]] .. scripts corner_rc.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05

# clock trunks on Metal4 and Metal5
source $::env(CLOCK_TRUNK_TCL)
