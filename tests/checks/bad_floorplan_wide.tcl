# Broken copy of the routed wide-format partition

read_db $::env(WORK)/source.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put one register beside the east SRAM, inside its 10 um side keep-out and
# above its lower edge.
set east NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($east eq "NULL" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
        set east $inst
    }
}
set box [$east getBBox]
set moved NULL
foreach inst [$block getInsts] {
    if {[string match u_window.* [$inst getName]] && [[$inst getMaster] isSequential]} { set moved $inst; break }
}
$moved setLocation [expr {[$box xMax] + round(2.0 * $dbu)}] [expr {[$box yMin] + round(37.8 * $dbu)}]
puts "bad_floorplan_wide: [$moved getName] moved beside [$east getName]"
write_db $::env(WORK)/bad.odb
