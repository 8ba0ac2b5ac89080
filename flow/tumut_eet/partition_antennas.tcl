# Antenna diodes at the partitions' edges

# The antenna check sees a net across a partition's edge only through the
# values that the abstract states, so put a diode beside each partition
# input, just outside its halo, and beside each gate that a partition output
# drives. The clock pins get none: a diode would make their nets leaf nets,
# which the clock layer rule then no longer holds to Metal4 and Metal5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "partition antennas: no master sg13g2_antennanp"
}
set halo [expr {round($::env(TOP_HALO_X) * $dbu)}]

# The flow sources hooks inside a proc, so the count is global.
proc add_diode {master net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $master "partition_diode_$::partition_diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::partition_diodes
}

set ::partition_diodes 0
set input_count 0
set load_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eet_plane"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] eq "clk_core"} continue

        # inputs: west of the halo, level with the pin
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {[[$inst getBBox] xMin] - $halo - [$diode_master getWidth]}]
            add_diode $diode_master $net $x [$pin yMin]
            incr input_count
            continue
        }

        # outputs: beside every gate on the net
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
            lassign [$cell getLocation] x y
            add_diode $diode_master $net $x $y
            incr load_count
        }
    }
}
global_connect
puts "partition antennas: $::partition_diodes diodes, $input_count at partition inputs, $load_count beside gates the partitions drive"
