# Placed design checks

set failures 0
proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

# Return what the commands print, so that any message can fail the check.
proc quiet {commands} {
    utl::redirectStringBegin
    set caught [catch {uplevel 1 $commands} message]
    set text [utl::redirectStringEnd]
    if {$caught} {
        append text "\n$message"
    }
    return [string trim $text]
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: [$block getName] in $::env(DESIGN_ODB)"

# Read one mode's constraints. A name that matches nothing is only a warning
# in the timer, so every message fails the check.
set sdc $::env(CHECK_SDC)
set text [quiet {read_sdc $sdc}]
foreach line [split $text "\n"] {
    if {$line ne ""} {
        fail "$sdc: $line"
    }
}

# every endpoint timed, every register clocked, no loop
set text [quiet {check_setup -verbose}]
if {$text ne ""} {
    fail "constraints leave gaps:\n$text"
}
puts "check: $sdc read and the timing graph checked"

# Each macro is fixed in R0, inside the core, on the manufacturing grid and
# clear of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "macro $name is in [$inst getOrient], not R0"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    fail "no macro found"
}
set text [quiet {check_placement -verbose}]
if {[string match "*DPL-*" $text]} {
    fail "placement is not legal:\n$text"
}
puts "check: [llength $macros] macros and the placement checked"

# Every supply pin is on VDD or VSS, and each net's grid is one piece.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open < 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open
        }
    }
}
foreach net {VDD VSS} {
    set text [quiet {check_power_grid -net $net}]
    if {![string match "*are connected*" $text] || [string match "*WARNING*" $text] || [string match "*ERROR*" $text]} {
        fail "grid $net:\n$text"
    }
}
puts "check: supply pins and grids checked"

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: PASS"
