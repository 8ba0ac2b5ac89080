# Bad layout for the manufacturability report

set work $::env(WORK)
read_db $work/source.odb
source flow/rules/manufacturability.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Lay a VDD strap on Metal5 across the reserved track nearest the core's middle.
set metal5 [$tech findLayer Metal5]
set period [expr {round(1.68 * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set track [expr {($middle / $period) * $period}]
set x [expr {[$core xMin] + 20 * $dbu}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $metal5 $x [expr {$track - $dbu / 2}] [expr {$x + 20 * $dbu}] [expr {$track + $dbu / 2}] STRIPE
puts [format "bad_layout: VDD strap on Metal5 over the reserved track at y = %.2f" [expr {double($track) / $dbu}]]

# Abut two cells that need padding in the core's lowest row.
set master [lindex [lsort [lmap master [manufacturability::padded_masters] { $master getName }]] 0]
set row [lindex [$block getRows] 0]
set x [expr {[[$row getBBox] xMin] + 40 * $dbu}]
set y [[$row getBBox] yMin]
foreach name {rule_test_left rule_test_right} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [[$inst getBBox] xMax]
}
puts "bad_layout: two $master cells abutted in [$row getName]"

# Put the clock port's loads behind one buffer, which makes the port's net a
# trunk, then route that net on Metal2 and move its pin to Metal2.
set clock_net [[$block findBTerm clk_core] getNet]
set leaf_net [odb::dbNet_create $block rule_test_clock]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $leaf_net
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] rule_test_clock_buffer]
$buffer setOrient R0
$buffer setLocation [expr {[[$row getBBox] xMin] + 80 * $dbu}] $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $clock_net
[$buffer findITerm X] connect $leaf_net

# A routed database already holds the net's wire: replace it.
set metal2 [$tech findLayer Metal2]
if {[$clock_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$clock_net getWire]
}
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $clock_net]
$encoder newPath $metal2 ROUTED
$encoder addPoint [expr {[[$row getBBox] xMin] + 60 * $dbu}] [expr {$y + 2 * $dbu}]
$encoder addPoint [expr {[[$row getBBox] xMin] + 60 * $dbu}] [expr {$y + 30 * $dbu}]
$encoder end

set bterm [$block findBTerm clk_core]
set bpin [odb::dbBPin_create $bterm]
set edge [[$block getDieArea] xMin]
odb::dbBox_create $bpin $metal2 $edge [expr {$y + 10 * $dbu}] [expr {$edge + 200}] [expr {$y + 10 * $dbu + 1000}]
$bpin setPlacementStatus PLACED
puts "bad_layout: clk_core behind rule_test_clock_buffer, with a Metal2 wire and pin"

write_db $work/bad.odb
