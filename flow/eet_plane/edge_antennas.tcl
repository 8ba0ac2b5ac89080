# Antenna diodes at the partition's inputs

# The top sees this partition through an abstract without antenna values, so
# the top's wire on an input pin is counted by no antenna check. Put a diode
# beside every gate that an input port drives, so that each input net carries
# its own discharge path whatever the top adds to it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "edge antennas: no master sg13g2_antennanp"
}

set count 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] getType] eq "CORE_ANTENNACELL" || [[$load getMaster] isBlock]} {
            continue
        }
        set name "edge_diode_$count"
        set diode [odb::dbInst_create $block $diode_master $name]
        [$diode findITerm A] connect $net
        lassign [$load getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
}
global_connect
puts "edge antennas: $count diodes on the input nets"
