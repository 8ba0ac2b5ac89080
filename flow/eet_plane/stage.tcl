# Stage set-up

source [file join [file dirname [file normalize [info script]]] .. scripts corner_rc.tcl]
source [file join [file dirname [file normalize [info script]]] rules.tcl]
