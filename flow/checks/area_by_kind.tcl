# Cells and area by kind

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kinds by master first, then by the name that the step gave the cell.
proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_c* $name]} { return spare }
    if {[string match *fill* $master]} { return fill }
    if {[string match *tie* $master]} { return tie }
    if {[string match *antenna* $master]} { return antenna }
    if {[string match clkbuf* $name] || [string match clkload* $name]} { return clock_tree }
    if {[string match hold* $name]} { return hold }
    if {[string match input* $name] || [string match output* $name] || [string match port_buffer* $name]} { return port_buffer }
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew)} $name]} { return repair_buffer }
    if {[string match *sdf* $master] || [string match *dfr* $master]} { return flop }
    if {[string match *lgcp* $master]} { return clock_gate }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { return logic_buffer }
    return logic
}

set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [kind_of $inst]
    dict incr counts $kind
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
}

set stream [open $::env(RESULT) w]
puts $stream "kind,cells,area_um2"
foreach kind [lsort [dict keys $counts]] {
    puts $stream [format "%s,%d,%.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
close $stream
puts "area by kind: $::env(DESIGN_ODB) -> $::env(RESULT)"
