# Spare clusters on the routed top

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
source [file join [file dirname [file normalize [info script]]] .. scripts spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work [file join $::env(RESULTS_DIR) spares]
file mkdir $work

# Note the start placement of every cell, so that the report can show that
# none has moved.
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers and inverters; a clock
# gate on the way makes the branch a gated one.
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $gated]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set gated 1
            set input [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input [$inst findITerm A]
        } else {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Sort the top's own registers by clock, and note every ungated leaf net of
# each clock with its sinks and its driver's place.
set registers [open [file join $work registers.txt] w]
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set source [clock_source $net]
    if {![llength $source]} {
        error "spares: no clock port behind [$inst getName]"
    }
    lassign $source clock gated
    puts $registers "$clock [center $inst]"
    if {!$gated && ![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] $clock
    }
}
close $registers

# Cluster sites in the strips beside the partitions, whose column with its
# channels spans x 302.4 to 2705.76 um. A top of another outline gives its
# own area and keep-out.
set area [expr {[info exists ::env(SPARE_AREA)] ? $::env(SPARE_AREA) : {25 25 3000 1865}}]
set keepout [expr {[info exists ::env(SPARE_KEEPOUT)] ? $::env(SPARE_KEEPOUT) : {300.0 40.0 2708.0 1842.0}}]
puts [exec python3 [file join [file dirname [file normalize [info script]]] .. scripts spare_sites.py] \
    [file join $work registers.txt] --reach $::env(SPARE_REACH) --area {*}$area \
    --keepout {*}$keepout --output [file join $work sites.txt]]

# The chain link nearest to X Y on CLOCK: a top register of that clock whose
# scan data comes from the chain, with the net of its scan enable, which must
# take one more load within the fanout limit. A register already given a
# spare ahead of it is passed over.
set chained {}
proc chain_link {clock x y max_fanout} {
    global chained
    set block [ord::get_db_block]
    set best {}
    set best_full {}
    foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL" || [string match spare_c* [$inst getName]] || [dict exists $chained [$inst getName]]} continue
        set data_net [$scan_data getNet]
        set enable_net [[$inst findITerm SCE] getNet]
        if {$data_net eq "NULL" || $enable_net eq "NULL" || [llength [$data_net getBTerms]] > 0} continue
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {[lindex $source 0] ne $clock} continue
        lassign [center $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {[llength [$enable_net getITerms]] - 1 >= $max_fanout} {
            if {![llength $best_full] || $distance < [lindex $best_full 2]} {
                set best_full [list $inst $enable_net $distance]
            }
            continue
        }
        if {![llength $best] || $distance < [lindex $best 2]} {
            set best [list $inst $enable_net $distance]
        }
    }
    if {[llength $best] || ![llength $best_full]} {
        return [lrange $best 0 1]
    }

    # Every such register's scan enable net is full: take the nearest one,
    # and the scan enable net with a free place whose driver lies nearest.
    set enable {}
    foreach net [$block getNets] {
        set loads 0
        set enables 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
                if {[[$iterm getMTerm] getName] eq "SCE"} { incr enables }
            }
        }
        if {!$enables || $loads >= $max_fanout || $driver eq "NULL"} continue
        lassign [center $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {![llength $enable] || $distance < [lindex $enable 1]} {
            set enable [list $net $distance]
        }
    }
    if {![llength $enable]} {
        return {}
    }
    return [list [lindex $best_full 0] [lindex $enable 0]]
}

# Hang each spare flop on the nearest ungated leaf of its clock with a free
# place under the fanout limit of 8. Where the nearest such leaf lies beyond
# leaf_reach, a new leaf buffer beside the cluster takes the flop, driven
# from the input net of the nearest leaf buffer while that net keeps two
# free places; where no such net is left, the nearest free leaf takes the
# flop at any distance. A top may set its own leaf_reach (SPARE_LEAF_REACH).
set max_fanout 8
set leaf_reach [expr {[info exists ::env(SPARE_LEAF_REACH)] ? $::env(SPARE_LEAF_REACH) : 120.0}]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set added {}
set routed {}
set cluster 0
set leaf_buffers 0
set stream [open [file join $work sites.txt]]
while {[gets $stream line] >= 0} {
    lassign $line clock x y
    set best {}
    set nearest_full {}
    dict for {name leaf_clock} $leaves {
        if {$leaf_clock ne $clock} continue
        set net [$block findNet $name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} continue
        lassign [center $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads < $max_fanout} {
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
        if {![llength $nearest_full] || $distance < [lindex $nearest_full 1]} {
            set nearest_full [list $driver $distance]
        }
    }

    set name [format "spare_c%02d" $cluster]
    set parent NULL
    if {[llength $best] && [lindex $best 1] <= $leaf_reach} {
        set clock_net [lindex $best 0]
        puts [format "spares: %s on %s, leaf %s, %.1f um away" $name $clock [$clock_net getName] [lindex $best 1]]
    } else {
        # The input net of the nearest leaf buffer of this clock that keeps
        # two free places under the fanout limit. That net drives the leaves
        # of its part of the tree: two new buffers on the stream tree's one
        # such net, filled to 8, took the 25 registers below it 0.21 ns
        # later, and a net higher up gave the spare flops clocks far ahead
        # of their chain neighbours'.
        set parent NULL
        set parent_distance Inf
        dict for {leaf_name leaf_clock} $leaves {
            if {$leaf_clock ne $clock} continue
            set driver NULL
            foreach iterm [[$block findNet $leaf_name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} continue
            set input [[$driver findITerm A] getNet]
            if {[llength [$input getITerms]] - 1 > $max_fanout - 3} continue
            lassign [center $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $parent_distance} {
                set parent $input
                set parent_distance $distance
            }
        }
    }
    if {[llength $best] && [lindex $best 1] > $leaf_reach && $parent eq "NULL"} {
        set clock_net [lindex $best 0]
        puts [format "spares: %s on %s, leaf %s, %.1f um away, no net with a free place for a leaf buffer" $name $clock \
            [$clock_net getName] [lindex $best 1]]
    } elseif {!([llength $best] && [lindex $best 1] <= $leaf_reach)} {
        if {$parent eq "NULL"} {
            error "spares: no leaf and no net of the $clock tree with a free place near $name"
        }
        set buffer [odb::dbInst_create $block $leaf_master "${name}_clock_buffer"]
        set clock_net [odb::dbNet_create $block "${name}_leaf"]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $clock_net
        $buffer setLocation [expr {round(($x - 20.0) * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        lappend routed [$parent getName]
        dict set leaves [$clock_net getName] $clock
        incr leaf_buffers
        puts [format "spares: %s on %s, new leaf buffer on %s (nearest free leaf %s)" $name $clock \
            [$parent getName] [expr {[llength $best] ? [format "%.1f um" [lindex $best 1]] : "none"}]]
    }
    lappend routed [$clock_net getName]

    # Put the spare flop on the chain of its clock: it takes the scan data of
    # the nearest register of that clock on a chain, and passes it on, with
    # that register's scan enable.
    set link [chain_link $clock $x $y $max_fanout]
    if {![llength $link]} {
        error "spares: no chain link of $clock near $name"
    }
    lassign $link next_flop scan_enable_net
    set scan_data [$next_flop findITerm SCD]
    set scan_data_net [$scan_data getNet]
    set created [spares::add_cluster $name $x $y $clock_net $scan_enable_net 0 1]
    set flop [$block findInst "${name}_flop"]
    [$flop findITerm SCD] connect $scan_data_net
    set chain_net [odb::dbNet_create $block "${name}_scan_out"]
    [$flop findITerm Q] connect $chain_net
    $scan_data disconnect
    $scan_data connect $chain_net
    lappend routed [$scan_data_net getName] [$chain_net getName] [$scan_enable_net getName]
    dict set chained [$next_flop getName] 1
    puts "spares: ${name}_flop on the chain ahead of [$next_flop getName]"

    foreach inst $created {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend routed [$net getName]
            }
        }
    }
    incr cluster
}
close $stream
set routed [lsort -unique $routed]
puts "spares: $cluster clusters, $leaf_buffers new leaf buffers"

# Open the fill around each new cell's start place, lock every other cell
# and legalize the new cells alone. Locked cells return to PLACED after.
set window [expr {20 * $dbu}]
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
puts "spares: $fillers_removed fill cells removed around the new cells"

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
    if {[string match *_clock_buffer [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

# Route the changed nets again.
global_route -start_incremental
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -verbose 0
puts "spares: [llength $routed] nets routed again"

# A new leaf buffer's input pin can pull its trunk net below Metal4 where
# the via up lands past the pin's access area. Route such a net again, and
# failing that, shift the new buffer along its row by a few sites, clear of
# its neighbours, until the trunk stays on Metal4 and Metal5.
proc trunk_offenders {} {
    set offenders {}
    manufacturability::check_clock_layers [ord::get_db_block] offenders
    return $offenders
}

proc reroute {nets} {
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

proc overlaps_cell {block inst xlo ylo xhi yhi} {
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] getType] eq "CORE_SPACER"} continue
        set box [$other getBBox]
        if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] > $ylo && [$box yMin] < $yhi} {
            return 1
        }
    }
    return 0
}

proc in_row {block xlo y xhi} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $xlo && [$box xMax] >= $xhi} {
            return 1
        }
    }
    return 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set trunk_mend [expr {[info exists ::env(TRUNK_MEND_NEXT_ROW)] && $::env(TRUNK_MEND_NEXT_ROW)}]
foreach name [lsort -unique [lmap line [trunk_offenders] {lindex $line 1}]] {
    set net [$block findNet $name]
    reroute [list $net]
    if {![llength [lsearch -all -index 1 [trunk_offenders] $name]]} {
        puts "spares: $name routed again, clean"
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![string match spare_c*_clock_buffer [$buffer getName]]} continue
        lassign [$buffer getLocation] origin_x origin_y
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        foreach sites {2 -2 4 -4 6 -6 8 -8} {
            set x [expr {$origin_x + $sites * $site_width}]
            if {![in_row $block $x $origin_y [expr {$x + $width}]]} continue
            if {[overlaps_cell $block $buffer [expr {$x - $site_width}] $origin_y \
                    [expr {$x + $width + $site_width}] [expr {$origin_y + $height}]]} continue
            $buffer setLocation $x $origin_y
            reroute [list $net [[$buffer findITerm X] getNet]]
            if {![llength [lsearch -all -index 1 [trunk_offenders] $name]]} {
                puts "spares: [$buffer getName] moved by $sites sites, $name clean"
                break
            }
            $buffer setLocation $origin_x $origin_y
        }
        if {$trunk_mend && [llength [lsearch -all -index 1 [trunk_offenders] $name]]} {
            reroute [list $net [[$buffer findITerm X] getNet]]
        }
    }
}

# With TRUNK_MEND_NEXT_ROW set, the wires that no shift of a new buffer
# cleared are routed again where the buffer stands, since the last shift
# tried left them routed to its place, and the routed clean-up's moves of
# cells in the next rows follow.
if {$trunk_mend && [llength [trunk_offenders]]} {
    source [file join [file dirname [file normalize [info script]]] trunk_mend.tcl]
}
puts "spares: [llength [trunk_offenders]] clock trunk wires below Metal4 remain"

# Repair timing on the extracted wires, with the top's routed margins and the
# partition's new views.
set setup_margin 0.05
set hold_margin 0.05
if {[info exists ::env(SPARE_REPAIR_LOCKED)] && $::env(SPARE_REPAIR_LOCKED)} {
    source [file join [file dirname [file normalize [info script]]] spare_timing.tcl]
} else {
    source [file join [file dirname [file normalize [info script]]] .. scripts routed_timing.tcl]
}

# Report each spare flop's clock arrival against the other registers of its
# leaf, or for a new leaf buffer, those of the leaves beside it on the same
# net. The top's tree is not built again, so these are not balanced.
set arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_c* [$inst getName]]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    dict lappend arrivals [[[$inst findITerm CLK] getNet] getName] [get_property $pin arrival_max_rise]
}
set skew_report [open [file join $::env(REPORTS_DIR) spare_skew.rpt] w]
puts $skew_report "# spare flop, clock, leaf net, arrival (ns), reference registers, their mean arrival (ns), skew (ns); slow corner, extracted wires"
foreach inst $added {
    if {![string match *_flop [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    set reference [expr {[dict exists $arrivals [$leaf getName]] ? [dict get $arrivals [$leaf getName]] : {}}]
    set basis "its leaf"
    if {![llength $reference]} {
        set basis "leaves beside it"
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach sibling [[[[$iterm getInst] findITerm A] getNet] getITerms] {
                set output [[$sibling getInst] findITerm X]
                if {[$sibling isOutputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
                set name [[$output getNet] getName]
                if {[dict exists $arrivals $name]} {
                    lappend reference {*}[dict get $arrivals $name]
                }
            }
        }
    }
    set mean [expr {[llength $reference] ? [tcl::mathop::+ {*}$reference] / [llength $reference] : $arrival}]
    set clock [lindex [clock_source $leaf] 0]
    puts $skew_report [format "%s, %s, %s, %.3f, %d on %s, %.3f, %+.3f" [$inst getName] $clock [$leaf getName] \
        $arrival [llength $reference] $basis $mean [expr {$arrival - $mean}]]
    puts [format "spares: %s on %s, clock arrival %.3f ns, %d registers on %s %.3f ns, skew %+.3f ns" [$inst getName] \
        $clock $arrival [llength $reference] $basis $mean [expr {$arrival - $mean}]]
}
close $skew_report

# Pad the hold of the scan inputs that start the top's own chains. Flat
# timing of both levels counts their input delay from the mean clock arrival
# over the port registers of both levels, which the release 1.2 partition's
# tree moved 62 ps earlier than the top's own timing sees, and took the
# scan_in[16] path 37 ps below zero there. A delay cell ahead of each first
# register whose hold slack here is under pad_margin gives that back. The
# release 1.5 partition's tree moves them about 0.17 ns earlier at the fast
# corner, more than the smallest delay cell covers, so PORT_HOLD_PAD_CELL
# can name a longer one.
set pad_margin 0.15
set pad_cell [expr {[info exists ::env(PORT_HOLD_PAD_CELL)] ? $::env(PORT_HOLD_PAD_CELL) : "sg13g2_dlygate4sd1_1"}]
set pads {}
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} continue
    set front [list [$term getNet]]
    set first_pins {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend first_pins $iterm
                }
            }
        }
        set front $next
    }
    foreach iterm $first_pins {
        set pin_name "[[$iterm getInst] getName]/SCD"
        set slack [get_property [get_pins $pin_name] slack_min]
        if {$slack >= $pad_margin} continue
        lassign [center [$iterm getInst]] pad_x pad_y
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin_name] \
            -buffer_name port_hold_pad -net_name port_hold_pad_net -location [list [expr {$pad_x - 5.0}] $pad_y]]
        lappend pads [$block findInst [get_full_name $pad]]
        puts [format "spares: %s hold %.3f ns, a delay cell ahead of it (%s)" $pin_name $slack [$term getName]]
    }
}
if {[llength $pads]} {
    foreach inst $pads {
        lassign [$inst getLocation] x y
        foreach other [$block getInsts] {
            if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
            set box [$other getBBox]
            if {[$box xMax] > $x - $window && [$box xMin] < $x + $window
                    && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
                odb::dbInst_destroy $other
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $pads || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    manufacturability::apply
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    foreach inst $pads {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lappend added $inst
    }
    global_route -end_incremental
    detailed_route -verbose 0
    if {[info exists ::env(SPARE_REPAIR_LOCKED)] && $::env(SPARE_REPAIR_LOCKED)} {
    source [file join [file dirname [file normalize [info script]]] spare_timing.tcl]
} else {
    source [file join [file dirname [file normalize [info script]]] .. scripts routed_timing.tcl]
}
}

# Mend antennas that the new wires made.
if {[check_antennas]} {
    repair_antennas
    detailed_route -verbose 0
}

# Fill the gaps again and join the supplies.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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
        puts "spares: moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts "spares: resized $name"
    }
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_cells [$inst getName]
    }
}
puts "spares: start cells moved $moved, resized $resized, removed $removed (fill included); new cells [llength $new_cells] besides fill"
puts "spares: new cells [join [lsort $new_cells] { }]"

# Run the rule script on the changed layout, and stop on any violation.
if {[manufacturability::report] > 0} {
    error "spares: the changed layout breaks a manufacturability rule"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
