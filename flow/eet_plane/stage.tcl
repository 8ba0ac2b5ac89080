# Stage set-up

source [file join [file dirname [file normalize [info script]]] corner_rc.tcl]
source [file join [file dirname [file normalize [info script]]] rules.tcl]
