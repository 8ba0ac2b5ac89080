# Release 1.3 change on the routed partition, spare cells only

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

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
    error "metal change: no instance $name"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach form [list $name [escaped $name]] {
        set net [$block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "metal change: no net $name"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

proc signal_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Note every start cell's place and master, so that the end can show that
# none has changed.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# free spares of each role, from the release 1.2 spare list
set free {}
set list_file [open $::env(SPARE_LIST)]
foreach line [split [read $list_file] "\n"] {
    if {[string match "#*" $line] || [string match "instance,*" $line] || $line eq ""} continue
    lassign [split $line ,] name master role cluster
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "metal change: $name is [[$inst getMaster] getName], the list gives $master"
    }
    dict lappend free $role $inst
}
close $list_file
puts "metal change: [llength [concat {*}[dict values $free]]] spares listed"

set changed {}
set lost {}
set gained {}
proc touch {net} {
    global changed
    dict set changed [$net getName] 1
}

# Move a pin to a net, noting both nets as changed, the pins that the new
# net gains and that the old one loses.
proc move_pin {iterm net} {
    global lost gained
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        dict set lost [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    dict lappend gained [$net getName] $iterm
}

set used {}
set node_places {}

# Take the free spare of one of the roles nearest to a point.
proc take {roles point node} {
    global free used
    set best {}
    foreach role $roles {
        if {![dict exists $free $role]} continue
        foreach inst [dict get $free $role] {
            set gap [distance [center $inst] $point]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $inst $role]
            }
        }
    }
    if {$best eq ""} {
        error "metal change: no free spare for $node ($roles)"
    }
    lassign $best gap inst role
    dict set free $role [lsearch -all -inline -not -exact [dict get $free $role] $inst]
    dict set used $node [list $inst $role]
    return $inst
}

# the mean place of the cells and nodes named
proc anchor {names} {
    global node_places
    set x 0
    set y 0
    foreach name $names {
        if {[dict exists $node_places $name]} {
            set point [dict get $node_places $name]
        } else {
            set point [center [find_inst $name]]
        }
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# the net on a pin of a start cell
proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal change: $name/$pin is open"
    }
    return $net
}

# the net of a node's output, made when first asked for
set node_nets {}
proc node_net {node} {
    global node_nets
    if {![dict exists $node_nets $node]} {
        error "metal change: node $node used before it is built"
    }
    return [dict get $node_nets $node]
}

set output_pins {inv_1 Y inv_2 Y buf_1 X buf_2 X nand2 Y nor2 Y a21oi Y o21ai Y xnor2 Y mux2 X flop Q}

# Build one node of the patch: take a spare, give its output a new net and
# connect the inputs named. Inputs not named stay on their ties; tiehi
# moves an input to the cluster's tiehi.
proc build {node roles near inputs} {
    global block node_places node_nets output_pins
    set inst [take $roles [anchor $near] $node]
    dict set node_places $node [center $inst]
    set role [lindex [dict get $::used $node] 1]
    set output [$inst findITerm [dict get $output_pins $role]]
    if {[$output getNet] ne "NULL"} {
        error "metal change: [$inst getName] output already on [[$output getNet] getName]"
    }
    set net [odb::dbNet_create $block eco13_$node]
    $net setSigType SIGNAL
    $output connect $net
    touch $net
    dict set node_nets $node $net
    foreach {pin source} $inputs {
        switch -- [lindex $source 0] {
            node { set input [node_net [lindex $source 1]] }
            net { set input [lindex $source 1] }
            tiehi {
                set cluster [lindex [split [$inst getName] _] 1]
                set input [[[find_inst spare_${cluster}_tiehi] findITerm L_HI] getNet]
            }
        }
        move_pin [$inst findITerm $pin] $input
    }
    puts "metal change: $node on [$inst getName] ([um [distance [center $inst] [anchor $near]]] um from its loads)"
    return $inst
}

set pulse u_pulse_generator
set density {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend density "$pulse.density_read\[$bit\]\$_DFF_P_"
}
set center0 "$pulse.center_read\[0\]\$_DFF_P_"
set center1 "$pulse.center_read\[1\]\$_DFF_P_"
set code4 "$pulse.code\[4\]\$_DFF_PN0_"
set code12 "$pulse.code\[12\]\$_DFF_PN0_"
set no_match_gate "$pulse.u_no_match_gate.u_cell"
proc density_net {bit} {
    return [pin_net [lindex $::density $bit] Q]
}

# The code registers' start next-state nets, before the new logic takes
# their D pins.
set old_code4 [pin_net $code4 D]
set old_code12 [pin_net $code12 D]

# density of 1 with the center set, beside the density registers: pixel 0
# reads density_read[3:0], pixel 1 density_read[7:4]
build p0_low o21ai [lrange $density 2 3] [list A1 [list net [density_net 3]] A2 [list net [density_net 2]]]
build p0_zero mux2 [list p0_low [lindex $density 1]] [list A0 {node p0_low} S [list net [density_net 1]]]
build p0_single nand2 [list p0_zero [lindex $density 0]] [list A {node p0_zero} B [list net [density_net 0]]]
build p0_drive buf_2 {p0_single} {A {node p0_single}}
build p1_low nor2 [lrange $density 6 7] [list A [list net [density_net 7]] B [list net [density_net 6]]]
build p1_zero mux2 [list p1_low [lindex $density 5]] [list A0 {node p1_low} S [list net [density_net 5]]]
build p1_drive buf_2 {p1_zero} {A {node p1_zero}}

# ISOLATED_DOT: the spare flop nearest NO_MATCH_CODE's clock gate, on its
# own spare gate, which now opens on NO_MATCH_CODE's write enable
set enable [build dot_enable flop [list $no_match_gate] {}]
set cluster [lindex [split [$enable getName] _] 1]
set gate [find_inst spare_${cluster}_clock_gate]
move_pin [$gate findITerm GATE] [pin_net $no_match_gate GATE]

# Nets of one tree: from a start net through buffers and delay cells, with
# their sense.
proc tree_nets {net} {
    set found [list $net 1]
    set queue [list $net 1]
    while {[llength $queue]} {
        set queue [lassign $queue current sense]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set next_sense $sense
            } elseif {[string match sg13g2_inv_* $master]} {
                set next_sense [expr {!$sense}]
            } else {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet] $next_sense
                    lappend queue [$out getNet] $next_sense
                }
            }
        }
    }
    return $found
}

# The nearest net of a tree, in its true sense, that has a load to spare
# within the spares' reach of 150 um; else the nearest, which is split
# further on.
proc nearest_tree_net {nets point what} {
    set best {}
    set best_free {}
    foreach {net sense} $nets {
        if {!$sense} continue
        set room [expr {[signal_loads $net] < $::max_fanout}]
        foreach iterm [$net getITerms] {
            set gap [distance [center [$iterm getInst]] $point]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
            if {$room && ($best_free eq "" || $gap < [lindex $best_free 0])} {
                set best_free [list $gap $net]
            }
        }
    }
    if {$best eq ""} {
        error "metal change: no $what net"
    }
    if {$best_free ne "" && [lindex $best_free 0] <= 150 * $::dbu} {
        set best $best_free
    }
    puts "metal change: $what from [[lindex $best 1] getName], [um [lindex $best 0]] um away"
    return [lindex $best 1]
}

set enable_place [center $enable]
# The pulse generator's config_data is the partition's input register
# word_in.
set data [pin_net "word_in\[16\]\$_DFF_P_" Q]
move_pin [$enable findITerm D] [nearest_tree_net [tree_nets $data] $enable_place word_in\[16\]]
set reset_port [[$block findBTerm rst_core_n] getNet]
move_pin [$enable findITerm RESET_B] [nearest_tree_net [tree_nets $reset_port] $enable_place reset]

# Link the flop into the nearest chain: it takes the scan data of the
# nearest register whose scan enable net has a load to spare, drives that
# register's scan data and shares its scan enable.
set best {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set scan_data [[$inst findITerm SCD] getNet]
    set scan_enable [[$inst findITerm SCE] getNet]
    if {$scan_data eq "NULL" || $scan_enable eq "NULL" || [signal_loads $scan_enable] >= $max_fanout} continue
    set driver [$scan_data getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set gap [distance [center $inst] $enable_place]
    if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $inst]
    }
}
set next [lindex $best 1]
set scan_data [[$next findITerm SCD] getNet]
move_pin [$enable findITerm SCD] $scan_data
move_pin [$enable findITerm SCE] [[$next findITerm SCE] getNet]
move_pin [$next findITerm SCD] [node_net dot_enable]
puts "metal change: dot_enable on the chain ahead of [$next getName] ([um [lindex $best 0]] um), after [$scan_data getName]"

# isolated dot into bit 4 of each pixel's code, beside the code registers
build dot_enable_low {inv_1 inv_2} {dot_enable} {A {node dot_enable}}
build p1_single nand2 [list [lindex $density 4] $code12] [list A {node p1_drive} B [list net [density_net 4]]]
build p0_dot mux2 [list $code4 $center0] [list A0 tiehi A1 {node p0_drive} S [list net [pin_net $center0 Q]]]
build p1_dot mux2 [list $code12 $center1] [list A0 tiehi A1 {node p1_single} S [list net [pin_net $center1 Q]]]
build p0_code_low {inv_1 inv_2} [list $code4] [list A [list net $old_code4]]
build p1_code_low {inv_1 inv_2} [list $code12] [list A [list net $old_code12]]
build p0_code o21ai [list $code4] {A1 {node p0_dot} A2 {node dot_enable_low} B1 {node p0_code_low}}
build p1_code o21ai [list $code12] {A1 {node p1_dot} A2 {node dot_enable_low} B1 {node p1_code_low}}
move_pin [[find_inst $code4] findITerm D] [node_net p0_code]
move_pin [[find_inst $code12] findITerm D] [node_net p1_code]

# Split a changed net that has more loads than the fanout limit: a spare
# buffer nearest the loads takes the new loads and the start loads nearest
# to them.
set splits 0
foreach name [dict keys $changed] {
    set net [find_net $name]
    set loads [signal_loads $net]
    if {$loads <= $max_fanout} continue
    set new_loads {}
    set start_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match spare_* [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
        } else {
            lappend start_loads $iterm
        }
    }
    set near {}
    foreach iterm $new_loads {
        lappend near [[$iterm getInst] getName]
    }
    set point [anchor $near]
    set by_distance {}
    foreach iterm $start_loads {
        lappend by_distance [list [distance [center [$iterm getInst]] $point] $iterm]
    }
    set moved $new_loads
    foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$loads - $max_fanout}]] {
        lappend moved [lindex $entry 1]
    }
    set node split$splits
    set buffer [take {buf_1 buf_2} $point $node]
    dict set node_places $node [center $buffer]
    set role [lindex [dict get $used $node] 1]
    set buffered [odb::dbNet_create $block eco13_$node]
    $buffered setSigType SIGNAL
    [$buffer findITerm X] connect $buffered
    touch $buffered
    move_pin [$buffer findITerm A] $net
    foreach iterm $moved {
        move_pin $iterm $buffered
    }
    puts "metal change: $name had $loads loads; [$buffer getName] takes [llength $moved] of them"
    incr splits
}

# The spare flop's tie nets and the others that lost pins are changed too.
# A tie net left without loads keeps its tie cell, open.
set tie_nets 0
foreach name [dict keys $changed] {
    set net [find_net $name]
    if {[string match spare_*_net $name]} {
        incr tie_nets
    }
}

# Nothing may have moved or changed master.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "metal change: new cell $name"
    }
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {$now ne [dict get $start_cells $name]} {
        error "metal change: $name changed from [dict get $start_cells $name] to $now"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal change: cell count changed"
}

# A start net that only gains loads keeps its wires, and a branch is
# routed from the nearest of its start pins to each new load, so that its
# wires on the layers that the change keeps stay as they are. Every other
# changed net loses its wires and is routed again.
set names [lsort [dict keys $changed]]
set stream [open $::env(CHANGED_NETS) w]
set extended 0
foreach name $names {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $lost $name]} {
        set new_pins [dict get $gained $name]
        set best {}
        foreach iterm [$net getITerms] {
            if {$iterm in $new_pins} continue
            foreach new_pin $new_pins {
                set gap [distance [center [$iterm getInst]] [center [$new_pin getInst]]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $iterm]
                }
            }
        }
        set tap [lindex $best 1]
        set box [$tap getBBox]
        set line "$name extend [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$tap getInst] getName] [[$tap getMTerm] getName]"
        foreach new_pin $new_pins {
            append line " [[$new_pin getInst] getName] [[$new_pin getMTerm] getName]"
        }
        puts $stream $line
        incr extended
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $stream "$name route"
}
close $stream

# spares used, as a table
set stream [open $::env(SPARES_USED) w]
puts $stream "node,instance,role,cluster,x_um,y_um,farthest_pin_um"
foreach node [dict keys $used] {
    lassign [dict get $used $node] inst role
    set farthest 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match spare_*_net [$net getName]]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set gap [distance [center $inst] [center [$other getInst]]]
            if {$gap > $farthest} {
                set farthest $gap
            }
        }
    }
    lassign [center $inst] x y
    puts $stream "$node,[$inst getName],$role,[lindex [split [$inst getName] _] 1],[um $x],[um $y],[um $farthest]"
}
close $stream

puts "metal change: [dict size $used] spares used, [llength $names] nets changed ($tie_nets tie nets, $extended with a branch added), no cell moved"
write_def $::env(EDITED_DEF)
