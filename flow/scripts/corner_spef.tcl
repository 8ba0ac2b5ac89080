# Parasitics by corner

# Sign-off reads the slow corner with 12 % more wire capacitance and the fast
# corner with 12 % less than the extracted nominal values. A copy of the SPEF
# for each corner takes the scale in its capacitance unit, and each corner
# reads its own copy.
proc read_corner_spef {spef folder} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text line value unit]} {
        error "read_corner_spef: no *C_UNIT line in $spef"
    }
    file mkdir $folder
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [file join $folder [file rootname [file tail $spef]]_$corner.spef]
        set scaled_line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
        set start [string first $line $text]
        set file [open $copy w]
        puts -nonewline $file [string replace $text $start [expr {$start + [string length $line] - 1}] $scaled_line]
        close $file
        read_spef -corner $corner $copy
        puts "corner parasitics: $corner reads $copy ($scaled_line)"
    }
}
