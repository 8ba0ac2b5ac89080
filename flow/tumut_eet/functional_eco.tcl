# Functional ECO on the routed top

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(START_ODB)
read_sdc $::env(START_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# rules, layers and clock trunk layers, as the routed stages set them
source [file join [file dirname [file normalize [info script]]] global_route.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names with a bus index are kept with escaped brackets in the database.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach form [list $name [escaped $name]] {
        set inst [$block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach form [list $name [escaped $name]] {
        set net [$block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

# the patch, from the start netlist and the patched RTL's netlist
source $::env(ECO_PATCH)
set touched {}

# Note the start placement of every cell, so that the report can show that
# none has moved.
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Remove the cells that the new logic leaves without loads.
foreach name $eco_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched [$net getName]
        }
    }
    puts "eco: remove $name ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}

# Add the new cells and their nets.
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach pin $pins {
        lassign $pin pin_name net_name
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin_name] connect $net
        lappend touched [$net getName]
    }
    lappend added $inst
}

# Move each changed register pin to its new logic.
foreach entry $eco_reconnect {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    lappend touched [[$iterm getNet] getName] $net_name
    $iterm disconnect
    $iterm connect [find_net $net_name]
    puts "eco: $name/$pin now on $net_name"
}

# Drop the nets that the removed cells leave without pins.
foreach name [lsort -unique $touched] {
    set net [find_net $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco: remove net $name"
        odb::dbNet_destroy $net
    }
}
set routed {}
foreach name [lsort -unique $touched] {
    if {[find_net $name] ne "NULL"} {
        lappend routed $name
    }
}

# Start each new cell at the mean place of the placed cells on its nets,
# going over the new cells until the chains of new cells have settled.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lappend points [[$neighbour getBBox] xCenter] [[$neighbour getBBox] yCenter]
        }
    }
    return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set points [placed_neighbours $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach {point_x point_y} $points {
            set x [expr {$x + $point_x}]
            set y [expr {$y + $point_y}]
        }
        set count [expr {[llength $points] / 2}]
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
}

# Split every start net that the new loads take over the kit's fanout limit
# of 8. A buffer takes the new loads and the start loads nearest to them,
# so that the driver keeps at most 7 start loads and the buffer.
set max_fanout 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set buffers 0
foreach name $routed {
    set net [find_net $name]
    set driver NULL
    set new_loads {}
    set start_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm getInst] in $added} {
            lappend new_loads $iterm
        } else {
            lappend start_loads $iterm
        }
    }
    set fanout [expr {[llength $new_loads] + [llength $start_loads]}]
    if {$fanout <= $max_fanout || ![llength $new_loads]} continue

    # new loads' mean place
    set x 0
    set y 0
    foreach iterm $new_loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $new_loads]}]
    set y [expr {$y / [llength $new_loads]}]

    # start loads nearest to them first
    set by_distance {}
    foreach iterm $start_loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend by_distance [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
    }
    set moved_count [expr {[llength $start_loads] - ($max_fanout - 1)}]
    set moved $new_loads
    foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$moved_count - 1}]] {
        lappend moved [lindex $entry 1]
    }

    set buffer [odb::dbInst_create $block $buffer_master eco_buffer_$buffers]
    set buffered [odb::dbNet_create $block eco_buffer_net_$buffers]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend routed [$buffered getName]
    puts "eco: $name had $fanout loads, eco_buffer_$buffers takes [llength $moved] of them"
    incr buffers
}

# Open the fill around each new cell's start place, lock every other cell
# and legalize the new cells alone. Locked cells return to PLACED after.
set window [expr {12 * $dbu}]
set fillers_removed 0
foreach inst $added {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        set box [$other getBBox]
        if {[$box xMax] > $x - $window && [$box xMin] < $x + $window
                && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
            odb::dbInst_destroy $other
            incr fillers_removed
        }
    }
}
puts "eco: $fillers_removed fill cells removed around the new cells"

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
manufacturability::apply
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route the changed nets again.
global_route -start_incremental
foreach name $routed {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -verbose 0
puts "eco: [llength $routed] nets routed again: [join $routed {, }]"

# Repair timing on the extracted wires, with the top's routed margins.
set setup_margin 0.05
set hold_margin 0.05
source [file join [file dirname [file normalize [info script]]] .. scripts routed_timing.tcl]

# Mend antennas that the new wires made.
if {[check_antennas]} {
    repair_antennas
    detailed_route -verbose 0
}

# Fill the gaps again and join the supplies.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Compare every start cell's place and master with the start.
set moved 0
set resized 0
set removed 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $place x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts "eco: moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        incr new_cells
    }
}
puts "eco: start cells moved $moved, resized $resized, removed $removed (fill included); cells new $new_cells (fill included)"

# Run the rule script on the patched layout, and stop on any violation.
if {[manufacturability::report] > 0} {
    error "eco: the patched layout breaks a manufacturability rule"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
