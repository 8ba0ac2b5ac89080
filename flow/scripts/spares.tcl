# Spare cell clusters

namespace eval spares {
    # role, master and tie of each input; the flop's scan pins are left to
    # the caller when the flop goes on a chain
    variable cells {
        inv_1  sg13g2_inv_1      {A hi}
        inv_2  sg13g2_inv_2      {A lo0}
        buf_1  sg13g2_buf_1      {A hi}
        buf_2  sg13g2_buf_2      {A lo0}
        nand2  sg13g2_nand2_1    {A hi B hi}
        nor2   sg13g2_nor2_1     {A lo0 B lo0}
        a21oi  sg13g2_a21oi_1    {A1 lo0 A2 lo0 B1 lo0}
        o21ai  sg13g2_o21ai_1    {A1 hi A2 hi B1 hi}
        xnor2  sg13g2_xnor2_1    {A lo1 B lo1}
        mux2   sg13g2_mux2_1     {A0 lo1 A1 lo1 S lo1}
        flop   sg13g2_sdfrbpq_1  {D lo0 RESET_B hi}
    }
    variable ties {hi tiehi sg13g2_tiehi L_HI lo0 tielo_0 sg13g2_tielo L_LO lo1 tielo_1 sg13g2_tielo L_LO}
    # the spare clock gate, held off, where a cluster has one
    variable gate {clock_gate sg13g2_slgcp_1 {GATE lo1}}
}

# Add cluster NAME near X Y (um). The flop's clock pin joins CLOCK_NET, or
# stays open for a later step where that is empty. With GATED the flop's
# clock comes through a spare clock gate held off, whose test enable is
# SCAN_ENABLE_NET; GATED 2 leaves the flop in the gate's place on CLOCK_NET,
# for the tree builder, until spares::insert_gate puts the gate between
# them. With CHAINED the flop's SCE joins SCAN_ENABLE_NET and its SCD is left
# for the chain; otherwise both are tied low. Logic cells, ties and the gate
# are kept from optimization, the flop is left free for the tree builder.
# Returns the new instances.
proc spares::add_cluster {name x y clock_net scan_enable_net gated chained} {
    variable cells
    variable ties
    variable gate
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(3.78 * $dbu)}]
    set gap [expr {round(0.96 * $dbu)}]
    set created {}

    # create the cells and their ties
    foreach {tie role master pin} $ties {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$role"]
        set net [odb::dbNet_create $block "${name}_${role}_net"]
        [$inst findITerm $pin] connect $net
        set tie_nets($tie) $net
        lappend created $inst
    }
    set members $cells
    if {$gated} {
        set members [concat $cells $gate]
    }
    foreach {role master inputs} $members {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$role"]
        foreach {pin tie} $inputs {
            [$inst findITerm $pin] connect $tie_nets($tie)
        }
        lappend created $inst
    }

    # clock and scan pins of the flop, through the gate where there is one
    set flop [$block findInst "${name}_flop"]
    if {$gated} {
        set clock_gate [$block findInst "${name}_clock_gate"]
        [$clock_gate findITerm SCE] connect $scan_enable_net
        set gated_clock [odb::dbNet_create $block "${name}_clock"]
        [$clock_gate findITerm GCLK] connect $gated_clock
        if {$gated == 2} {
            [$flop findITerm CLK] connect $clock_net
        } else {
            [$clock_gate findITerm CLK] connect $clock_net
            [$flop findITerm CLK] connect $gated_clock
        }
    } elseif {$clock_net ne ""} {
        [$flop findITerm CLK] connect $clock_net
    }
    if {$chained} {
        [$flop findITerm SCE] connect $scan_enable_net
    } else {
        [$flop findITerm SCD] connect $tie_nets(lo1)
        [$flop findITerm SCE] connect $tie_nets(lo1)
    }

    # Place them in three rows centred on X Y: small cells and ties below,
    # the flop and gate in the middle, the gates above.
    set rows [list {} {} {}]
    foreach inst $created {
        set role [string range [$inst getName] [string length "${name}_"] end]
        set row [expr {$role in {flop clock_gate} ? 1 : ($role in {nand2 nor2 a21oi o21ai xnor2 mux2} ? 2 : 0)}]
        lset rows $row [concat [lindex $rows $row] [list $inst]]
    }
    set row_y [expr {round($y * $dbu) - $row_height - $row_height / 2}]
    foreach row $rows {
        set width 0
        foreach inst $row {
            incr width [expr {[[$inst getMaster] getWidth] + $gap}]
        }
        set column [expr {round($x * $dbu) - $width / 2}]
        foreach inst $row {
            $inst setLocation [expr {$column + $gap / 2}] $row_y
            $inst setPlacementStatus PLACED
            incr column [expr {[[$inst getMaster] getWidth] + $gap}]
        }
        incr row_y $row_height
    }
    global_connect

    foreach inst $created {
        if {![string match *_flop [$inst getName]]} {
            set_dont_touch [$inst getName]
        }
    }
    return $created
}



# Put cluster NAME's clock gate between its flop and the flop's leaf.
proc spares::insert_gate {name} {
    set block [ord::get_db_block]
    set flop [$block findInst "${name}_flop"]
    set gate [$block findInst "${name}_clock_gate"]
    set clock_pin [$flop findITerm CLK]
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $gate setDoNotTouch 0
    [$gate findITerm CLK] connect $leaf
    $gate setDoNotTouch 1
    $clock_pin connect [[$gate findITerm GCLK] getNet]
    return $leaf
}
