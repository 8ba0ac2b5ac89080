# Spare cell clusters

namespace eval spares {
    # role, master and tie of each input; the flop's scan pins are left to
    # the caller when the flop goes on a chain
    variable cells {
        inv_1  sg13g2_inv_1      {A hi}
        inv_4  sg13g2_inv_4      {A lo0}
        buf_1  sg13g2_buf_1      {A hi}
        buf_4  sg13g2_buf_4      {A lo0}
        nand2  sg13g2_nand2_1    {A hi B hi}
        nor2   sg13g2_nor2_1     {A lo0 B lo0}
        a21oi  sg13g2_a21oi_1    {A1 lo0 A2 lo0 B1 lo0}
        o21ai  sg13g2_o21ai_1    {A1 hi A2 hi B1 hi}
        xnor2  sg13g2_xnor2_1    {A lo1 B lo1}
        mux2   sg13g2_mux2_1     {A0 lo1 A1 lo1 S lo1}
        flop   sg13g2_sdfrbpq_1  {D lo0 RESET_B hi}
    }
    variable ties {hi tiehi sg13g2_tiehi L_HI lo0 tielo_0 sg13g2_tielo L_LO lo1 tielo_1 sg13g2_tielo L_LO}
}

# Add cluster NAME near X Y (um). The flop's clock pin joins CLOCK_NET. With
# SCAN_ENABLE_NET empty the flop stays off the chains and its SCD and SCE are
# tied low; otherwise SCE joins that net and SCD is left for the stitching.
# Logic cells and ties are kept from optimization, the flop is left free for
# the tree builder. Returns the new instances.
proc spares::add_cluster {name x y clock_net scan_enable_net} {
    variable cells
    variable ties
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {round(3.78 * $dbu)}]
    set created {}

    # three rows about 30 um wide, centred on X Y
    set x [expr {$x - 15.0}]
    set y [expr {$y - 5.67}]

    # tie cells first, in a row of their own
    set column [expr {round($x * $dbu)}]
    set row [expr {round($y * $dbu)}]
    foreach {tie role master pin} $ties {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$role"]
        set net [odb::dbNet_create $block "${name}_${role}_net"]
        [$inst findITerm $pin] connect $net
        $inst setLocation $column $row
        $inst setPlacementStatus PLACED
        set tie_nets($tie) $net
        incr column [expr {[[$inst getMaster] getWidth] + round(0.96 * $dbu)}]
        lappend created $inst
    }

    # the cells in two rows above
    set column [expr {round($x * $dbu)}]
    set row [expr {round($y * $dbu) + $row_height}]
    set count 0
    foreach {role master inputs} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${name}_$role"]
        foreach {pin tie} $inputs {
            [$inst findITerm $pin] connect $tie_nets($tie)
        }
        if {$role eq "flop"} {
            [$inst findITerm CLK] connect $clock_net
            if {$scan_enable_net eq ""} {
                [$inst findITerm SCD] connect $tie_nets(lo1)
                [$inst findITerm SCE] connect $tie_nets(lo1)
            } else {
                [$inst findITerm SCE] connect $scan_enable_net
            }
        }
        $inst setLocation $column $row
        $inst setPlacementStatus PLACED
        lappend created $inst
        incr column [expr {[[$inst getMaster] getWidth] + round(0.96 * $dbu)}]
        incr count
        if {$count == 6} {
            set column [expr {round($x * $dbu)}]
            incr row $row_height
        }
    }
    global_connect

    foreach inst $created {
        if {![string match *_flop [$inst getName]]} {
            set_dont_touch [$inst getName]
        }
    }
    return $created
}
