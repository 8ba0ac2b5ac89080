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

# Lay an 8 um VDD line on TopMetal2 3 um beside a VSS strap for 100 um.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $tm2} { set strap $sbox }
    }
}
set x [expr {[$strap xMin] + 100 * $dbu}]
set y [expr {[$strap yMax] + 3 * $dbu}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $tm2 $x $y [expr {$x + 100 * $dbu}] [expr {$y + 8 * $dbu}] STRIPE
puts [format "bad_floorplan: 8 um TopMetal2 line 3 um above the VSS strap at y = %.2f" [expr {double([$strap yMax]) / $dbu}]]

write_db $work/bad.odb
