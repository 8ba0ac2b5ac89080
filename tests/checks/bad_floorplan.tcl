# Bad floorplan for the floorplan check

set work $::env(WORK)
read_db $work/source.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mirror u_plane_m, which turns its pins away from the west column.
set plane [$block findInst u_plane_m]
$plane setPlacementStatus PLACED
$plane setOrient MX
puts "bad_floorplan: u_plane_m mirrored to MX"

# Move u_plane_k 30 um south, which widens its channel past 40 um.
set plane [$block findInst u_plane_k]
$plane setPlacementStatus PLACED
lassign [$plane getLocation] x y
$plane setLocation $x [expr {$y - 30 * $dbu}]
puts "bad_floorplan: u_plane_k moved 30 um south"

# Put a standard cell into the west halo of u_plane_c.
set box [[$block findInst u_plane_c] getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} break
}
$inst setLocation [expr {[$box xMin] - 5 * $dbu}] [expr {[$box yMin] + 100 * $dbu}]
puts "bad_floorplan: [$inst getName] moved into the halo of u_plane_c"

# Move beam_valid to the west edge on Metal2.
set bterm [$block findBTerm beam_valid]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] 0 [expr {100 * $dbu}] 200 [expr {101 * $dbu}]
$bpin setPlacementStatus PLACED
puts "bad_floorplan: beam_valid moved to the west edge on Metal2"

write_db $work/bad.odb
