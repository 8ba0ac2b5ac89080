# Spare cell list and register list of a routed level

# Load DESIGN_ODB as it stands, or DESIGN_DEF on the LEF files listed in LEFS
# (OpenROAD), and the Liberty files in LIB_FILES, which tell what each cell
# does. The lists go to SPARE_LIST and REGISTER_LIST, as CSV with one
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

# read the cell functions
if {![info exists ::env(LIB_FILES)] || [llength $::env(LIB_FILES)] == 0} {
    puts "spare list: FAIL no Liberty files (LIB_FILES), so no cell can be told apart"
    exit 1
}
foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
}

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

# The roles of a cluster in the order of the list, with the function each
# must have: a kind of cell, a constant, or a Liberty function of the inputs
# a, b and c in any order.
set roles {
    inv_1 inverter
    inv_2 inverter
    buf_1 buffer
    buf_2 buffer
    nand2 {!(a && b)}
    nor2 {!(a || b)}
    a21oi {!((a && b) || c)}
    o21ai {!((a || b) && c)}
    xnor2 {!(a ^ b)}
    mux2 {(!c && a) || (c && b)}
    flop scan_flop
    tiehi 1
    tielo_0 0
    tielo_1 0
}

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

# Cell kinds
#
# Each master is classed once from its Liberty cell: block, physical, tie,
# buffer, inverter, clock_gate, flop, latch or logic, with its pins by role.
set kinds {}
proc kind_of {master} {
    global kinds
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set kind [classify $master]
    dict set kinds $name $kind
    return $kind
}

proc classify {master} {
    if {[$master isBlock] || [$master isPad]} {
        return {kind block}
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL"} {
        return {kind unknown}
    }
    set inputs {}
    set outputs {}
    set clocks {}
    set scan {}
    set functions {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set pin [$port name]
        switch -- [get_property $port direction] {
            input {
                lappend inputs $pin
                if {[get_property $port is_clock]} {
                    lappend clocks $pin
                }
            }
            output {
                lappend outputs $pin
                dict set functions $pin [$port function]
            }
        }
        # Some readers keep the test_cell's scan roles on a cell of its own.
        set signal [$port scan_signal_type]
        set test [$cell test_cell]
        if {$test ne "NULL" && [$test find_liberty_port $pin] ne "NULL"} {
            set signal [[$test find_liberty_port $pin] scan_signal_type]
        }
        switch -- $signal {
            test_scan_in - input { dict set scan scan_in $pin }
            test_scan_enable - enable { dict set scan scan_enable $pin }
            test_scan_out - output { dict set scan scan_out $pin }
        }
    }
    $iterator finish
    set inputs [lsort -dictionary $inputs]
    set kind [dict create inputs $inputs outputs $outputs]

    # clock-to-output and set/clear arcs
    set register_clocks {}
    set latch_enables {}
    set asynchronous {}
    set gated {}
    set checked {}
    foreach arc_set [$cell timing_arc_sets] {
        set arc [lindex [$arc_set timing_arcs] 0]
        set from [[$arc_set from] name]
        set to [[$arc_set to] name]
        switch -- [$arc_set role] {
            "Reg Clk to Q" { lappend register_clocks $from }
            "Latch En to Q" { lappend latch_enables $from }
            "Reg Set/Clr" {
                # a pin that acts on its falling edge is active low
                dict set asynchronous $from [expr {[$arc from_edge_name] eq "fall" ? 1 : 0}]
            }
            combinational {
                if {$from in $clocks && $to in $outputs} { dict set gated $from $to }
            }
            setup {
                if {$from in $clocks} { dict lappend checked $from $to }
            }
        }
    }

    # A clock gate passes its clock pin to its one output and checks setup
    # of its enables against that pin.
    if {![llength $register_clocks] && ![llength $latch_enables] && [llength $outputs] == 1 \
        && [dict size $gated] == 1 && [dict exists $checked [lindex [dict keys $gated] 0]]} {
        set clock [lindex [dict keys $gated] 0]
        dict set kind kind clock_gate
        dict set kind clock $clock
        dict set kind output [dict get $gated $clock]
        dict set kind enables [lsearch -all -inline -exact -not $inputs $clock]
        return $kind
    }
    if {[llength $register_clocks]} {
        set clock [lindex $register_clocks 0]
        dict set kind kind flop
        dict set kind clock $clock
        dict set kind asynchronous $asynchronous
        set kind [dict merge $kind $scan]
        set data {}
        foreach pin $inputs {
            if {$pin eq $clock || [dict exists $asynchronous $pin]} continue
            if {[dict exists $kind scan_in] && $pin eq [dict get $kind scan_in]} continue
            if {[dict exists $kind scan_enable] && $pin eq [dict get $kind scan_enable]} continue
            lappend data $pin
        }
        dict set kind data $data
        return $kind
    }
    if {[llength $latch_enables]} {
        dict set kind kind latch
        return $kind
    }
    if {[llength $inputs] == 0 && [llength $outputs] == 1 && [dict get $functions [lindex $outputs 0]] in {0 1}} {
        dict set kind kind tie
        dict set kind output [lindex $outputs 0]
        dict set kind value [dict get $functions [lindex $outputs 0]]
        return $kind
    }
    if {[llength $outputs] == 0} {
        dict set kind kind physical
        return $kind
    }
    if {[$cell is_buffer] || [$cell is_inverter]} {
        dict set kind kind [expr {[$cell is_buffer] ? "buffer" : "inverter"}]
        dict set kind input [lindex $inputs 0]
        dict set kind output [lindex $outputs 0]
        return $kind
    }
    dict set kind kind logic
    if {[llength $outputs] == 1} {
        dict set kind output [lindex $outputs 0]
        dict set kind function [dict get $functions [lindex $outputs 0]]
    }
    return $kind
}

proc kind_name {inst} {
    dict get [kind_of [$inst getMaster]] kind
}

proc pin_of {inst role} {
    set kind [kind_of [$inst getMaster]]
    expr {[dict exists $kind $role] ? [dict get $kind $role] : ""}
}

# A Liberty function as a Tcl expression on the array 'value', or {} where
# it has an operator this reader does not take.
proc function_expression {function} {
    set text {}
    set operand_before 0
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^]|\S} $function] {
        set operand [regexp {^[A-Za-z_01(!]} $token]
        if {$operand && $operand_before} {
            # operands side by side are ANDed
            append text " && "
        }
        switch -regexp -- $token {
            {^[A-Za-z_]} { append text "\$value($token)"; set operand_before 1 }
            {^[01]$} { append text $token; set operand_before 1 }
            {^[*&]$} { append text " && "; set operand_before 0 }
            {^[+|]$} { append text " || "; set operand_before 0 }
            {^\^$} { append text " ^ "; set operand_before 0 }
            {^!$} { append text "!"; set operand_before 0 }
            {^\($} { append text "("; set operand_before 0 }
            {^\)$} { append text ")"; set operand_before 1 }
            default { return {} }
        }
    }
    return $text
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

# Whether a logic cell computes the expected function of a, b and c, with
# its inputs taken in some order.
proc computes {kind expected} {
    if {![dict exists $kind function]} {
        return 0
    }
    set actual [function_expression [dict get $kind function]]
    set inputs [dict get $kind inputs]
    set variables [lrange {a b c d} 0 [expr {[llength $inputs] - 1}]]
    if {$actual eq "" || [llength $inputs] > 4} {
        return 0
    }
    foreach order [permutations $inputs] {
        set same 1
        for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
            foreach pin $order variable $variables bit [lrange {0 1 2 3} 0 [expr {[llength $inputs] - 1}]] {
                set value($pin) [expr {($row >> $bit) & 1}]
                set $variable $value($pin)
            }
            if {[catch {expr $actual} left] || [catch {expr [regsub -all {\m([abcd])\M} $expected {$\1}]} right]} {
                return 0
            }
            if {!!$left != !!$right} {
                set same 0
                break
            }
        }
        if {$same} {
            return 1
        }
    }
    return 0
}

# The reason a spare's cell does not fit its role, or {}.
proc misfit {inst role} {
    global roles
    set kind [kind_of [$inst getMaster]]
    set have [dict get $kind kind]
    set want [dict get $roles $role]
    switch -- $want {
        inverter - buffer {
            if {$have ne $want} { return "the role $role takes an $want, the cell is $have" }
        }
        scan_flop {
            if {$have ne "flop" || ![dict exists $kind scan_in] || ![dict exists $kind scan_enable]} {
                return "the role $role takes a scan flip-flop, the cell is $have"
            }
        }
        0 - 1 {
            if {$have ne "tie" || [dict get $kind value] ne $want} {
                return "the role $role takes a tie to $want, the cell is $have"
            }
        }
        default {
            if {$have ne "logic" || ![computes $kind $want]} {
                return "the role $role takes [string map {"&&" AND "||" OR "^" XOR} $want], the cell is $have"
            }
        }
    }
    return {}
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

proc net_name {net} {
    expr {$net eq "NULL" ? "none" : [$net getName]}
}

# Follow a clock net back through buffers, inverters and clock gates. Return
# {port NAME} at a port, or {fail REASON}.
set clock_memo {}
proc trace_clock {net} {
    global clock_memo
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
                set kind [kind_name $inst]
                set pin [[$iterm getMTerm] getName]
                if {$kind in {buffer inverter}} {
                    set net [[$inst findITerm [pin_of $inst input]] getNet]
                } elseif {$kind eq "clock_gate" && $pin eq [pin_of $inst output]} {
                    set net [[$inst findITerm [pin_of $inst clock]] getNet]
                } else {
                    set result [list fail "net [$net getName] is driven by [$inst getName]/$pin ([[$inst getMaster] getName])"]
                }
            }
        }
    }
    foreach net $walked {
        dict set clock_memo $net $result
    }
    return $result
}

# The clock port of a register or gate, or {} with a problem named.
proc clock_of {inst} {
    global clock_ports
    set pin [pin_of $inst clock]
    set iterm [expr {$pin eq "" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
        problem "[$inst getName] ([[$inst getMaster] getName]): no clock pin"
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

# Follow a scan net back through buffers (delay cells among them) and
# inverters to a port or to another cell's output. Return
# {port NAME INVERSIONS}, {pin ITERM INVERSIONS} or {fail REASON}.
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
        set kind [kind_name $inst]
        if {$kind ni {buffer inverter}} {
            return [list pin $iterm $inversions]
        }
        set net [[$inst findITerm [pin_of $inst input]] getNet]
        if {$kind eq "inverter"} {
            incr inversions
        }
    }
}

proc on_scan_enable {net} {
    global scan_enable
    lassign [trace_scan $net] kind what inversions
    expr {$kind eq "port" && $what eq $scan_enable && $inversions % 2 == 0}
}

# Spares by cluster: cluster -> role -> inst
set clusters {}
set leaf_buffers {}
set clock_gates_of {}
set cluster_numbers {}
set registers {}
set latches 0
set unknown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [kind_name $inst]
    if {$kind eq "unknown"} {
        dict lappend unknown $master $name
        continue
    }
    if {[string match spare_* $name]} {
        if {![regexp {^spare_(c[0-9]{2,})_([a-z0-9_]+)$} $name -> cluster role]} {
            problem "$name: a spare's name is spare_c<NN>_<role>"
            continue
        }
        # A leaf buffer that a routed top added for the cluster's flop is
        # listed with it, as part of the clock tree.
        if {$role eq "clock_buffer"} {
            if {$kind ne "buffer"} {
                problem "$name: master $master is a $kind, a leaf buffer is a buffer"
            }
            dict set leaf_buffers $cluster $inst
            continue
        }
        # The spare flop's own clock gate, held off, where the level has one.
        if {$role eq "clock_gate"} {
            if {$kind ne "clock_gate"} {
                problem "$name: master $master is a $kind, not a clock gate"
            }
            dict set clock_gates_of $cluster $inst
            continue
        }
        if {![dict exists $roles $role]} {
            problem "$name: no role $role"
            continue
        }
        set reason [misfit $inst $role]
        if {$reason ne ""} {
            problem "$name: master $master, $reason"
            continue
        }
        scan [string range $cluster 1 end] %d number
        if {[dict exists $cluster_numbers $number] && [dict get $cluster_numbers $number] ne $cluster} {
            problem "$name: cluster $cluster has the number of [dict get $cluster_numbers $number]"
            continue
        }
        dict set cluster_numbers $number $cluster
        dict set clusters $cluster $role $inst
    } elseif {$kind eq "flop"} {
        lappend registers $inst
    } elseif {$kind eq "latch"} {
        incr latches
    }
}

# A cell that Liberty does not describe could be a register that the list
# would leave out, so it stops the list.
dict for {master names} $unknown {
    problem "[llength $names] cells of master $master ([lindex $names 0] ...) have no Liberty cell or no clear kind in LIB_FILES"
}
puts "spare list: [dict size $clusters] clusters, [llength $registers] registers"
if {$latches} {
    puts "spare list: $latches latches, which are not flip-flops and not listed"
}

# What an input of a spare is on: {tie PIN VALUE TIE} for a tie cell of its
# own cluster, {net PIN NET} for any other driven net, or {} with a problem
# named.
proc input_of {inst iterm cluster} {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set where "[$inst getName]/$pin"
    if {$net eq "NULL"} {
        problem "$where: open, neither tied nor on a net"
        return {}
    }
    set source [driver $net]
    if {[lindex $source 0] in {none many}} {
        problem "$where: net [$net getName] has [expr {[lindex $source 0] eq "none" ? "no driver" : "more than one driver"}]"
        return {}
    }
    if {[lindex $source 0] eq "pin"} {
        set tie [[lindex $source 1] getInst]
        if {[kind_name $tie] eq "tie" && [string match "spare_${cluster}_tie*" [$tie getName]]} {
            return [list tie $pin [pin_of $tie value] [$tie getName]]
        }
    }
    return [list net $pin [$net getName]]
}

proc describe {input} {
    lassign $input what pin value tie
    if {$what eq "tie"} {
        return "$pin=$value ($tie)"
    }
    return "$pin=net $value"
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

# The nets that a spare's outputs drive, as {PIN NET LOADS} for each output
# with a load on it.
proc driven {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads {}
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName]]
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [list pin $other]
            }
        }
        if {[llength $loads]} {
            lappend found [list [[$iterm getMTerm] getName] [$net getName] $loads]
        }
    }
    return $found
}

proc output_text {outputs} {
    lmap output $outputs { format "%s=net %s (output)" [lindex $output 0] [lindex $output 1] }
}

# A spare flop on a chain drives the chain only: scan data pins, the
# buffers and inverters of the chain, or a port. Return whether it does.
proc chain_only {inst} {
    foreach output [driven $inst] {
        foreach load [lindex $output 2] {
            if {[lindex $load 0] eq "port"} continue
            set other [lindex $load 1]
            set pin [[$other getMTerm] getName]
            set load_inst [$other getInst]
            if {[kind_name $load_inst] in {buffer inverter} || $pin eq [pin_of $load_inst scan_in]} continue
            return 0
        }
    }
    return 1
}

# The row text and use of the spare flop, or {} with problems named.
proc flop_row {inst cluster clock} {
    set name [$inst getName]
    set kind [kind_of [$inst getMaster]]
    set scan_in [dict get $kind scan_in]
    set scan_enable_pin [dict get $kind scan_enable]
    set asynchronous [dict get $kind asynchronous]
    set used 0
    set failed 0
    set entries {}
    foreach pair [inputs_of $inst] {
        lassign $pair pin iterm
        if {$pin eq [dict get $kind clock]} continue
        set input [input_of $inst $iterm $cluster]
        if {$input eq ""} {
            incr failed
            continue
        }
        set tied [expr {[lindex $input 0] eq "tie"}]

        # scan pins: tied low off the chains, or on a chain
        if {$pin in [list $scan_in $scan_enable_pin]} {
            if {$tied} {
                if {[lindex $input 2] != 0} {
                    problem "$name/$pin: tied to [lindex $input 2] by [lindex $input 3], must be 0"
                    incr failed
                }
                dict set entries $pin [list 0 [describe $input]]
                continue
            }
            set net [$iterm getNet]
            lassign [trace_scan $net] trace what inversions
            if {$trace eq "fail"} {
                problem "$name/$pin: neither tied nor on a chain: $what"
                incr failed
            } elseif {$pin eq $scan_enable_pin} {
                if {![on_scan_enable $net]} {
                    set from [expr {$trace eq "port" ? "port $what" : "[[$what getInst] getName]/[[$what getMTerm] getName]"}]
                    problem "$name/$pin: on net [$net getName] from $from with $inversions inversions, not on $::scan_enable"
                    incr failed
                } else {
                    dict set entries $pin [list chain "$pin=$::scan_enable (net [$net getName])"]
                }
            } else {
                if {$trace eq "port"} {
                    set from "port $what"
                } elseif {[kind_name [$what getInst]] eq "flop"} {
                    set from "[[$what getInst] getName]/[[$what getMTerm] getName]"
                } else {
                    problem "$name/$pin: on net [$net getName] from [[$what getInst] getName]/[[$what getMTerm] getName], not a flop's output or a port"
                    incr failed
                    continue
                }
                dict set entries $pin [list chain "$pin=scan chain (net [$net getName] from $from)"]
            }
            continue
        }

        # data and set/clear pins: tied off, or on a net once used
        if {!$tied} {
            set used 1
            dict set entries $pin [list net [describe $input]]
            continue
        }
        set want [expr {[dict exists $asynchronous $pin] ? [dict get $asynchronous $pin] : 0}]
        if {[lindex $input 2] != $want} {
            problem "$name/$pin: tied to [lindex $input 2] by [lindex $input 3], must be $want"
            incr failed
            continue
        }
        dict set entries $pin [list $want [describe $input]]
    }
    foreach pin [list {*}[dict get $kind data] {*}[dict keys $asynchronous] $scan_in $scan_enable_pin] {
        if {![dict exists $entries $pin] && !$failed} {
            problem "$name/$pin: missing"
            incr failed
        }
    }
    if {$failed} {
        return {}
    }

    # on a chain with both scan pins, off the chains with both tied low
    set scan "[lindex [dict get $entries $scan_in] 0] [lindex [dict get $entries $scan_enable_pin] 0]"
    if {$scan eq "chain chain"} {
        if {![chain_only $inst]} {
            set used 1
        }
    } elseif {$scan eq "0 0"} {
        if {[llength [driven $inst]]} {
            set used 1
        }
    } else {
        problem "$name: $scan_in [lindex $scan 0] and $scan_enable_pin [lindex $scan 1], a spare flop is on a chain with both or off the chains with both tied low"
        return {}
    }
    set text [list "[dict get $kind clock]=$clock"]
    foreach pin [lsort -dictionary [dict keys $entries]] {
        lappend text [lindex [dict get $entries $pin] 1]
    }
    if {$used} {
        lappend text {*}[output_text [driven $inst]]
    }
    return [list $text $used]
}

# The row text and use of a logic spare or tie cell. A logic spare is used
# once an input leaves its cluster's ties or its output drives a load, a
# tie once it ties a cell outside its cluster.
proc logic_row {inst cluster role} {
    set used 0
    set text {}
    if {[string match tie* $role]} {
        foreach output [driven $inst] {
            foreach load [lindex $output 2] {
                set outside [expr {[lindex $load 0] eq "port" || ![string match "spare_${cluster}_*" [[[lindex $load 1] getInst] getName]]}]
                if {$outside} {
                    set what [expr {[lindex $load 0] eq "port" ? "port [lindex $load 1]" : "[[[lindex $load 1] getInst] getName]/[[[lindex $load 1] getMTerm] getName]"}]
                    puts "spare list: note [$inst getName] also ties $what"
                    set used 1
                }
            }
        }
        if {$used} {
            lappend text {*}[output_text [driven $inst]]
        }
        return [list $text $used]
    }
    foreach pair [inputs_of $inst] {
        set input [input_of $inst [lindex $pair 1] $cluster]
        if {$input eq ""} continue
        if {[lindex $input 0] ne "tie"} {
            set used 1
        }
        lappend text [describe $input]
    }
    set outputs [driven $inst]
    if {[llength $outputs]} {
        set used 1
        lappend text {*}[output_text $outputs]
    }
    return [list $text $used]
}

proc place_of {inst} {
    if {![$inst isPlaced]} {
        problem "[$inst getName]: not placed"
    }
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc use_name {used} {
    expr {$used ? "used" : "free"}
}

# spare rows, cluster by cluster in number order
set spare_rows {}
set per_clock {}
set used_count 0
foreach number [lsort -integer [dict keys $cluster_numbers]] {
    set cluster [dict get $cluster_numbers $number]
    set members [dict get $clusters $cluster]
    set missing {}
    dict for {role function} $roles {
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
    dict for {role function} $roles {
        if {![dict exists $members $role]} continue
        set inst [dict get $members $role]
        if {$role eq "flop"} {
            set row [expr {$clock eq "" ? {} : [flop_row $inst $cluster $clock]}]
        } else {
            set row [logic_row $inst $cluster $role]
        }
        lassign $row text used
        incr used_count [expr {$used eq "1"}]
        lassign [place_of $inst] x y
        lappend spare_rows [list [$inst getName] [[$inst getMaster] getName] $role $cluster $clock $x $y \
            [$inst getOrient] [use_name [expr {$used eq "1"}]] [join $text {; }]]
    }

    # The clock gate is held off by an enable tied low, and its test enable
    # follows the scan enable. An enable tied high or on any other net makes
    # it used.
    if {[dict exists $clock_gates_of $cluster]} {
        set inst [dict get $clock_gates_of $cluster]
        set used 0
        set text {}
        set gate_clock_net [[$inst findITerm [pin_of $inst clock]] getNet]
        lassign [trace_clock $gate_clock_net] kind gate_clock
        if {$kind ne "port"} {
            problem "[$inst getName]: its clock pin is on no clock"
        }
        lappend text "[pin_of $inst clock]=clock $gate_clock"
        set held 0
        foreach pin [pin_of $inst enables] {
            set iterm [$inst findITerm $pin]
            set input [input_of $inst $iterm $cluster]
            if {$input eq ""} continue
            if {[lindex $input 0] eq "tie"} {
                if {[lindex $input 2] eq "0"} {
                    incr held
                } else {
                    set used 1
                }
            } elseif {![on_scan_enable [$iterm getNet]]} {
                set used 1
            }
            lappend text [describe $input]
        }
        if {!$held && !$used} {
            problem "[$inst getName]: no enable tied low"
        }
        set output [[$inst findITerm [pin_of $inst output]] getNet]
        set flop [expr {[dict exists $members flop] ? [dict get $members flop] : "NULL"}]
        set flop_clock [expr {$flop eq "NULL" ? "" : [pin_of $flop clock]}]
        if {$output eq "NULL" || $flop_clock eq "" || [[$flop findITerm $flop_clock] getNet] ne $output} {
            problem "[$inst getName]: does not clock its cluster's flop"
        } elseif {[llength [$output getITerms]] > 2 || [llength [$output getBTerms]]} {
            set used 1
        }
        if {$used} {
            lappend text {*}[output_text [driven $inst]]
        }
        incr used_count $used
        lassign [place_of $inst] x y
        lappend spare_rows [list [$inst getName] [[$inst getMaster] getName] clock_gate $cluster $gate_clock $x $y \
            [$inst getOrient] [use_name $used] [join $text {; }]]
    }

    # A leaf buffer takes the use of the flop it was added for, since it
    # may clock registers of the tree beside that flop.
    if {[dict exists $leaf_buffers $cluster]} {
        set inst [dict get $leaf_buffers $cluster]
        set flop_row [lsearch -inline -index 0 -exact $spare_rows spare_${cluster}_flop]
        set used [expr {[lindex $flop_row 8] eq "used"}]
        set input_net [[$inst findITerm [pin_of $inst input]] getNet]
        lassign [trace_clock $input_net] kind buffer_clock
        if {$kind ne "port"} {
            problem "[$inst getName]: its input is on no clock"
        }
        set text [list "[pin_of $inst input]=clock $buffer_clock (net [net_name $input_net])"]
        incr used_count $used
        lassign [place_of $inst] x y
        lappend spare_rows [list [$inst getName] [[$inst getMaster] getName] clock_buffer $cluster $buffer_clock $x $y \
            [$inst getOrient] [use_name $used] [join $text {; }]]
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
puts "spare list: $used_count of [llength $spare_rows] spares used"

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
puts $stream [csv_line {instance master role cluster clock x_um y_um orientation use inputs}]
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
