# Partition stack

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# find the partitions by their master, in stacking order from north to south
set order {u_plane_c u_plane_m u_plane_y u_plane_k}
set planes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eet_plane"} {
        dict set planes [$inst getName] $inst
    }
}
if {[lsort [dict keys $planes]] ne [lsort $order]} {
    error "partitions: found [dict keys $planes], expected $order"
}

# Stack them in the middle of the die's height, one pitch apart. Every
# origin is a multiple of 15.12 um, the least common multiple of the 3.78 um
# rows and the 1.68 um period of the reserved Metal5 tracks, so the
# partitions' rows and reserved tracks lie on the top's.
set step [um 15.12]
set master [[dict get $planes u_plane_c] getMaster]
set height [$master getHeight]
set pitch [um $::env(TOP_PITCH)]
if {$pitch % $step || $height % [um 3.78]} {
    error "partitions: pitch $::env(TOP_PITCH) um is no multiple of 15.12 um, or height [expr {$height / double($dbu)}] um no whole number of rows"
}
set channel [expr {$pitch - $height}]
set stack [expr {3 * $pitch + $height}]
set bottom [expr {(([$die dy] - $stack) / 2 / $step) * $step}]
set x [um $::env(TOP_WEST_COLUMN)]

set y [expr {$bottom + 3 * $pitch}]
foreach name $order {
    set inst [dict get $planes $name]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "partitions: %s at (%.2f, %.2f) R0" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set y [expr {$y - $pitch}]
}

# Each channel must hold the Metal5 landing straps of both supplies.
set band [um 1.68]
set period $::env(TOP_M5_PERIOD)
set y [expr {$bottom + $height}]
for {set index 0} {$index < 3} {incr index} {
    set first [expr {$y / $band}]
    set last [expr {($y + $channel) / $band - 1}]
    foreach strap $::env(TOP_M5_BANDS) {
        set found 0
        for {set k [expr {$first + 1}]} {$k < $last} {incr k} {
            if {$k % $period == $strap} { set found 1 }
        }
        if {!$found} {
            error "partitions: the channel at y = [expr {$y / double($dbu)}] holds no Metal5 strap in band $strap of $period"
        }
    }
    set y [expr {$y + $pitch}]
}

# Keep standard cells a halo away from each partition: wider on the west and
# east edges, where the pins are, one row on the north and south edges.
set keepout_x [um $::env(TOP_HALO_X)]
set keepout_y [um $::env(TOP_HALO_Y)]
foreach name $order {
    set box [[dict get $planes $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
        [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
}
puts "partitions: halos of $::env(TOP_HALO_X) um west and east, $::env(TOP_HALO_Y) um north and south"
