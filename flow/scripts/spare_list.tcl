# Spare cell list and register list of a routed level

# Load DESIGN_ODB as it stands, or DESIGN_DEF on the LEF files listed in LEFS
# (OpenROAD). The lists go to SPARE_LIST and REGISTER_LIST, as CSV with one
# comment line first. SPARE_CLOCK_PORTS, where set, names the clock ports in
# place of the level's own; SPARE_SCAN_ENABLE the scan enable port (scan_en).
if {[info exists ::env(DESIGN_ODB)] && $::env(DESIGN_ODB) ne ""} {
    set design $::env(DESIGN_ODB)
    read_db $design
} else {
    set design $::env(DESIGN_DEF)
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $design
}
set spare_path $::env(SPARE_LIST)
set register_path $::env(REGISTER_LIST)

set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

switch -- $level {
    eet_plane { set clock_ports {clk_core} }
    tumut_eet { set clock_ports {clk_core clk_stream} }
    default { set clock_ports {} }
}
if {[info exists ::env(SPARE_CLOCK_PORTS)] && $::env(SPARE_CLOCK_PORTS) ne ""} {
    set clock_ports $::env(SPARE_CLOCK_PORTS)
}
if {![llength $clock_ports]} {
    puts "spare list: FAIL no clock ports known for $level, set SPARE_CLOCK_PORTS"
    exit 1
}
set scan_enable scan_en
if {[info exists ::env(SPARE_SCAN_ENABLE)] && $::env(SPARE_SCAN_ENABLE) ne ""} {
    set scan_enable $::env(SPARE_SCAN_ENABLE)
}

# the roles of a cluster and their masters, in the order of the list
set roles {
    inv_1 sg13g2_inv_1
    inv_2 sg13g2_inv_2
    buf_1 sg13g2_buf_1
    buf_2 sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1
    flop sg13g2_sdfrbpq_1
    tiehi sg13g2_tiehi
    tielo_0 sg13g2_tielo
    tielo_1 sg13g2_tielo
}
# tie masters: output pin and level
set ties {sg13g2_tiehi {L_HI 1} sg13g2_tielo {L_LO 0}}
# The kit's clock gates and the pins that take and give the clock.
set clock_gates {sg13g2_lgcp_1 {CLK GCLK} sg13g2_slgcp_1 {CLK GCLK}}
# flip-flops of the kit (the latches sg13g2_dl[hl]* are not flip-flops)
set flop_pattern {sg13g2_*df*}

puts "spare list: $level from $design, clock ports $clock_ports"

set errors {}
proc problem {text} {
    global errors
    lappend errors $text
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# A field of a CSV line, quoted where it must be.
proc csv_field {text} {
    if {[regexp {[,"\n]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

proc csv_line {fields} {
    join [lmap field $fields { csv_field $field }] ,
}

# The one driver of a net: {port NAME}, {pin ITERM}, or {none} / {many}.
proc driver {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [list pin $iterm]
        }
    }
    if {[llength $found] == 0} {
        return none
    }
    if {[llength $found] > 1} {
        return many
    }
    return [lindex $found 0]
}

proc is_buffer {master} {
    string match {sg13g2_buf_[0-9]*} $master
}
proc is_inverter {master} {
    string match {sg13g2_inv_[0-9]*} $master
}

# Follow a clock net back through buffers, inverters and the kit's clock
# gates. Return {port NAME} at a port, or {fail REASON}.
set clock_memo {}
proc trace_clock {net} {
    global clock_memo clock_gates
    set seen {}
    set walked {}
    set result {}
    while {$result eq ""} {
        if {$net eq "NULL"} {
            set result {fail "open clock pin"}
            break
        }
        if {[dict exists $clock_memo $net]} {
            set result [dict get $clock_memo $net]
            break
        }
        if {[dict exists $seen $net]} {
            set result [list fail "loop at net [$net getName]"]
            break
        }
        dict set seen $net 1
        lappend walked $net
        set source [driver $net]
        switch -- [lindex $source 0] {
            none { set result [list fail "net [$net getName] has no driver"] }
            many { set result [list fail "net [$net getName] has more than one driver"] }
            port { set result [list port [lindex $source 1]] }
            pin {
                set iterm [lindex $source 1]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[is_buffer $master] || [is_inverter $master]} {
                    set net [[$inst findITerm A] getNet]
                } elseif {[dict exists $clock_gates $master] && [lindex [dict get $clock_gates $master] 1] eq $pin} {
                    set net [[$inst findITerm [lindex [dict get $clock_gates $master] 0]] getNet]
                } else {
                    set result [list fail "net [$net getName] is driven by [$inst getName]/$pin ($master)"]
                }
            }
        }
    }
    foreach net $walked {
        dict set clock_memo $net $result
    }
    return $result
}

# The clock port of a clock pin, or {} with a problem named.
proc clock_of {inst} {
    global clock_ports
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        problem "[$inst getName] ([[$inst getMaster] getName]): no CLK pin"
        return {}
    }
    lassign [trace_clock [$iterm getNet]] kind what
    if {$kind eq "fail"} {
        problem "[$inst getName]: clock not traced: $what"
        return {}
    }
    if {$what ni $clock_ports} {
        problem "[$inst getName]: clock traced to port $what, not a clock port ($clock_ports)"
        return {}
    }
    return $what
}

# Follow a scan net back through buffers, inverters and delay cells to a
# port or to another cell's output. Return {port NAME INVERSIONS},
# {pin ITERM INVERSIONS} or {fail REASON}.
proc trace_scan {net} {
    set inversions 0
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            return {fail "open"}
        }
        if {[dict exists $seen $net]} {
            return [list fail "loop at net [$net getName]"]
        }
        dict set seen $net 1
        set source [driver $net]
        switch -- [lindex $source 0] {
            none { return [list fail "net [$net getName] has no driver"] }
            many { return [list fail "net [$net getName] has more than one driver"] }
            port { return [list port [lindex $source 1] $inversions] }
        }
        set iterm [lindex $source 1]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_inverter $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list pin $iterm $inversions]
        }
    }
}

# Spares by cluster: cluster -> role -> inst
set clusters {}
set leaf_buffers {}
set clock_gates_of {}
set cluster_numbers {}
set registers {}
set latches 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(c[0-9]{2,})_([a-z0-9_]+)$} $name -> cluster role]} {
            problem "$name: a spare's name is spare_c<NN>_<role>"
            continue
        }
        # A leaf buffer that a routed top added for the cluster's flop is
        # listed with it, as part of the clock tree.
        if {$role eq "clock_buffer"} {
            if {$master ne "sg13g2_buf_4"} {
                problem "$name: master $master, a leaf buffer is sg13g2_buf_4"
            }
            dict set leaf_buffers $cluster $inst
            continue
        }
        # The spare flop's own clock gate, held off, where the level has one.
        if {$role eq "clock_gate"} {
            if {$master ne "sg13g2_slgcp_1"} {
                problem "$name: master $master, a spare clock gate is sg13g2_slgcp_1"
            }
            dict set clock_gates_of $cluster $inst
            continue
        }
        if {![dict exists $roles $role]} {
            problem "$name: no role $role"
            continue
        }
        if {[dict get $roles $role] ne $master} {
            problem "$name: master $master, the role $role takes [dict get $roles $role]"
            continue
        }
        scan [string range $cluster 1 end] %d number
        if {[dict exists $cluster_numbers $number] && [dict get $cluster_numbers $number] ne $cluster} {
            problem "$name: cluster $cluster has the number of [dict get $cluster_numbers $number]"
            continue
        }
        dict set cluster_numbers $number $cluster
        dict set clusters $cluster $role $inst
    } elseif {[string match $flop_pattern $master]} {
        lappend registers $inst
    } elseif {[string match {sg13g2_dl[hl]*} $master]} {
        incr latches
    }
}
puts "spare list: [dict size $clusters] clusters, [llength $registers] registers"
if {$latches} {
    puts "spare list: $latches latches, which are not flip-flops and not listed"
}

# What an input of a spare in the cluster is tied to, as 'PIN=0 (TIE)', or {}
# with a problem named.
proc tie_of {inst iterm cluster} {
    global ties
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set where "[$inst getName]/$pin"
    if {$net eq "NULL"} {
        problem "$where: open, not tied"
        return {}
    }
    set source [driver $net]
    if {[lindex $source 0] ne "pin"} {
        problem "$where: net [$net getName] is not driven by a tie cell"
        return {}
    }
    set tie [[lindex $source 1] getInst]
    set tie_master [[$tie getMaster] getName]
    if {![dict exists $ties $tie_master]} {
        problem "$where: net [$net getName] is driven by [$tie getName] ($tie_master), not a tie cell"
        return {}
    }
    if {![string match "spare_${cluster}_tie*" [$tie getName]]} {
        problem "$where: tied by [$tie getName], not by a tie cell of cluster $cluster"
        return {}
    }
    return [list $pin [lindex [dict get $ties $tie_master] 1] [$tie getName]]
}

proc inputs_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [list [[$iterm getMTerm] getName] $iterm]
        }
    }
    return [lsort -dictionary -index 0 $found]
}

# The input descriptions of the spare flop, or {} with problems named.
proc flop_inputs {inst cluster clock} {
    global scan_enable flop_pattern
    set name [$inst getName]
    set text {}
    set tied {}
    set failed 0
    foreach pair [inputs_of $inst] {
        lassign $pair pin iterm
        if {$pin eq "CLK"} {
            lappend text "CLK=$clock"
            continue
        }
        if {$pin ni {RESET_B D SCD SCE}} {
            problem "$name/$pin: an input the spare flop does not have"
            incr failed
            continue
        }
        if {$pin in {SCD SCE}} {
            # tied low off the chains, or on a chain
            set net [$iterm getNet]
            set source [expr {$net eq "NULL" ? "none" : [driver $net]}]
            if {[lindex $source 0] eq "pin" && [[[[lindex $source 1] getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
                set tie [tie_of $inst $iterm $cluster]
                if {$tie eq ""} {
                    incr failed
                } else {
                    dict set tied $pin $tie
                }
                continue
            }
            lassign [trace_scan $net] kind what inversions
            if {$kind eq "fail"} {
                problem "$name/$pin: neither tied nor on a chain: $what"
                incr failed
            } elseif {$pin eq "SCE"} {
                if {$kind ne "port" || $what ne $scan_enable || $inversions % 2} {
                    set from [expr {$kind eq "port" ? "port $what" : "[[$what getInst] getName]/[[$what getMTerm] getName]"}]
                    problem "$name/SCE: on net [$net getName] from $from with $inversions inversions, not on $scan_enable"
                    incr failed
                } else {
                    dict set tied SCE [list SCE chain "$scan_enable (net [$net getName])"]
                }
            } else {
                if {$kind eq "port"} {
                    set from "port $what"
                } elseif {[string match $flop_pattern [[[$what getInst] getMaster] getName]] && [[$what getMTerm] getName] eq "Q"} {
                    set from "[[$what getInst] getName]/Q"
                } else {
                    problem "$name/SCD: on net [$net getName] from [[$what getInst] getName]/[[$what getMTerm] getName], not a flop's Q or a port"
                    incr failed
                    continue
                }
                dict set tied SCD [list SCD chain "scan chain (net [$net getName] from $from)"]
            }
            continue
        }
        set tie [tie_of $inst $iterm $cluster]
        if {$tie eq ""} {
            incr failed
            continue
        }
        set want [expr {$pin eq "RESET_B" ? 1 : 0}]
        if {[lindex $tie 1] != $want} {
            problem "$name/$pin: tied to [lindex $tie 1] by [lindex $tie 2], must be $want"
            incr failed
            continue
        }
        dict set tied $pin $tie
    }
    foreach pin {RESET_B D SCD SCE} {
        if {![dict exists $tied $pin] && !$failed} {
            problem "$name/$pin: missing"
            incr failed
        }
    }
    if {$failed} {
        return {}
    }
    # on a chain: data from the chain and the scan enable, and the output on
    # the chain; off the chains: both scan pins low and the output open
    set scan "[lindex [dict get $tied SCD] 1] [lindex [dict get $tied SCE] 1]"
    if {$scan eq "chain chain"} {
        chain_output $inst
    } elseif {$scan eq "0 0"} {
        outputs_open $inst
    } else {
        problem "$name: SCD [lindex $scan 0] and SCE [lindex $scan 1], a spare flop is on a chain with both or off the chains with both tied low"
        return {}
    }
    foreach pin {D RESET_B SCD SCE} {
        lassign [dict get $tied $pin] pin value what
        if {$value eq "chain"} {
            lappend text "$pin=$what"
        } else {
            lappend text "$pin=$value ($what)"
        }
    }
    return $text
}

# A logic spare drives nothing, so that it is free for an ECO.
proc outputs_open {inst} {
    set open 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads} {
            problem "[$inst getName]/[[$iterm getMTerm] getName]: $loads loads on net [$net getName], not open"
            set open 0
        }
    }
    return $open
}

# A spare flop on a chain drives the chain only: scan data pins, the
# buffers, inverters and delay cells of the chain, or a port.
proc chain_output {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return
    }
    foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set master [[[$other getInst] getMaster] getName]
        set pin [[$other getMTerm] getName]
        if {$pin eq "SCD" || [is_buffer $master] || [is_inverter $master] || [string match sg13g2_dlygate* $master]} continue
        problem "[$inst getName]/Q: drives [[$other getInst] getName]/$pin on net [$net getName], not only the chain"
    }
}

proc place_of {inst} {
    if {![$inst isPlaced]} {
        problem "[$inst getName]: not placed"
    }
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# spare rows, cluster by cluster in number order
set spare_rows {}
set per_clock {}
foreach number [lsort -integer [dict keys $cluster_numbers]] {
    set cluster [dict get $cluster_numbers $number]
    set members [dict get $clusters $cluster]
    set missing {}
    dict for {role master} $roles {
        if {![dict exists $members $role]} {
            lappend missing $role
        }
    }
    if {[llength $missing]} {
        problem "cluster $cluster: no [join $missing {, }]"
    }
    set clock {}
    if {[dict exists $members flop]} {
        set clock [clock_of [dict get $members flop]]
    }
    if {$clock ne ""} {
        dict lappend per_clock $clock $cluster
    }
    dict for {role master} $roles {
        if {![dict exists $members $role]} continue
        set inst [dict get $members $role]
        if {$role eq "flop"} {
            set text [expr {$clock eq "" ? {} : [flop_inputs $inst $cluster $clock]}]
        } else {
            set text {}
            foreach pair [inputs_of $inst] {
                set tie [tie_of $inst [lindex $pair 1] $cluster]
                if {$tie ne ""} {
                    lappend text "[lindex $tie 0]=[lindex $tie 1] ([lindex $tie 2])"
                }
            }
            if {![string match tie* $role]} {
                outputs_open $inst
            }
        }
        lassign [place_of $inst] x y
        lappend spare_rows [list [$inst getName] $master $role $cluster $clock $x $y [$inst getOrient] [join $text {; }]]
    }
    if {[dict exists $clock_gates_of $cluster]} {
        set inst [dict get $clock_gates_of $cluster]
        set gate_tie [tie_of $inst [$inst findITerm GATE] $cluster]
        if {[lindex $gate_tie 1] ne "0"} {
            problem "[$inst getName]: GATE is not tied low"
        }
        set gate_clock_net [[$inst findITerm CLK] getNet]
        lassign [trace_clock $gate_clock_net] kind gate_clock
        if {$kind ne "port"} {
            problem "[$inst getName]: its clock pin is on no clock"
        }
        set output [[$inst findITerm GCLK] getNet]
        set flop [expr {[dict exists $members flop] ? [dict get $members flop] : "NULL"}]
        if {$output eq "NULL" || $flop eq "NULL" || [[$flop findITerm CLK] getNet] ne $output} {
            problem "[$inst getName]: does not clock its cluster's flop"
        }
        set scan_enable_net [[$inst findITerm SCE] getNet]
        lassign [place_of $inst] x y
        lappend spare_rows [list [$inst getName] sg13g2_slgcp_1 clock_gate $cluster $gate_clock $x $y [$inst getOrient] \
            "CLK=clock $gate_clock; GATE=0 ([lindex $gate_tie 2]); SCE=net [expr {$scan_enable_net eq "NULL" ? "none" : [$scan_enable_net getName]}]"]
    }
    if {[dict exists $leaf_buffers $cluster]} {
        set inst [dict get $leaf_buffers $cluster]
        set input_net [[$inst findITerm A] getNet]
        lassign [trace_clock $input_net] kind buffer_clock
        if {$kind ne "port"} {
            problem "[$inst getName]: its input is on no clock"
        }
        lassign [place_of $inst] x y
        lappend spare_rows [list [$inst getName] sg13g2_buf_4 clock_buffer $cluster $buffer_clock $x $y [$inst getOrient] \
            "A=clock $buffer_clock (net [expr {$input_net eq "NULL" ? "none" : [$input_net getName]}])"]
    }
}

# A tie cell of a cluster that also ties cells outside it is noted only.
dict for {cluster members} $clusters {
    foreach role {tiehi tielo_0 tielo_1} {
        if {![dict exists $members $role]} continue
        set inst [dict get $members $role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal] && ![string match "spare_${cluster}_*" [[$other getInst] getName]]} {
                    puts "spare list: note [$inst getName] also ties [[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
        }
    }
}

# register rows
set register_rows {}
foreach inst $registers {
    set clock [clock_of $inst]
    lassign [place_of $inst] x y
    lappend register_rows [list [$inst getName] [[$inst getMaster] getName] $clock $x $y]
}
set register_rows [lsort -dictionary -index 0 $register_rows]

foreach clock $clock_ports {
    set count [llength [lsearch -all -index 2 -exact $register_rows $clock]]
    set spare_count [expr {[dict exists $per_clock $clock] ? [llength [dict get $per_clock $clock]] : 0}]
    puts "spare list: $clock: $count registers, $spare_count clusters"
}

if {[llength $errors]} {
    foreach text [lrange $errors 0 29] {
        puts "spare list: ERROR $text"
    }
    if {[llength $errors] > 30} {
        puts "spare list: and [expr {[llength $errors] - 30}] more errors"
    }
    # no stale list is left to be taken for this one
    file delete -force $spare_path $register_path
    puts "spare list: FAIL [llength $errors] [expr {[llength $errors] == 1 ? "error" : "errors"}], no list written"
    exit 1
}

set comment "# generated by flow/scripts/spare_list.tcl from $design (level $level); generated file, do not edit"
set stream [open $spare_path w]
puts $stream $comment
puts $stream [csv_line {instance master role cluster clock x_um y_um orientation inputs}]
foreach row $spare_rows {
    puts $stream [csv_line $row]
}
close $stream
set stream [open $register_path w]
puts $stream $comment
puts $stream [csv_line {instance master clock x_um y_um}]
foreach row $register_rows {
    puts $stream [csv_line $row]
}
close $stream
puts "spare list: PASS [llength $spare_rows] spares in [dict size $clusters] clusters to $spare_path,\
      [llength $register_rows] registers to $register_path"
