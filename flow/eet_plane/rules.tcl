# Manufacturability rules

source [file join [file dirname [file normalize [info script]]] .. rules manufacturability.tcl]
manufacturability::apply
