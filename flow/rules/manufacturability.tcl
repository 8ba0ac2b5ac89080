# Manufacturability rules

namespace eval manufacturability {
    # clock trunks
    variable clock_ports {clk_core clk_stream}
    variable clock_layers {Metal4 Metal5}
    # Hardened blocks whose clock pin feeds a tree of their own. The nets on
    # both sides of such a pin are trunk nets, unlike those at an SRAM. The
    # caller names them with trunk_blocks (report.tcl: RULES_TRUNK_BLOCKS);
    # the default is this chip's own partition.
    variable trunk_masters {eet_plane}
    variable trunk_masters_named 0
    # Hardened blocks whose clock pins are leaves, a PHY say: the nets to
    # those pins are leaf nets, as at an SRAM. The caller names them with
    # leaf_blocks (report.tcl: RULES_LEAF_BLOCKS); the default names none.
    # The report fails on a placed block with clock pins that neither list
    # names, unless its master is one of the kit's memories.
    variable leaf_masters {}
    variable memory_masters {RM_IHPSG13_*}
    # Integrated clock gates of the kit and the pin that takes their clock.
    # The clock is followed through them from that pin to their output, so
    # that the nets behind a gate are clock nets whether the database typed
    # them as clock or not: a DEF of another tool may not.
    variable clock_gates {sg13g2_lgcp_1 CLK sg13g2_slgcp_1 CLK}

    # cell padding
    variable padded_pin_count 5
    variable padding_sites 1

    # reserved tracks
    variable track_layer Metal5
    variable track_pitch_um 0.42
    variable track_period 4

    # report
    variable offender_limit 20
    variable counts {}
}

# Masters of the loaded libraries with enough signal pins to be padded.
proc manufacturability::padded_masters {} {
    variable padded_pin_count
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            if {[signal_pin_count $master] >= $padded_pin_count} {
                lappend masters $master
            }
        }
    }
    return $masters
}

proc manufacturability::signal_pin_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Centre lines of the reserved tracks, in database units from the die's origin.
proc manufacturability::reserved_tracks {block} {
    variable track_pitch_um
    variable track_period
    set die [$block getDieArea]
    set period [expr {round($track_pitch_um * $track_period * [$block getDbUnitsPerMicron])}]
    set tracks {}
    for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $period} {
        lappend tracks $y
    }
    return $tracks
}

# Routing blockages of one minimum-width wire over every reserved track. The
# router keeps its own spacing to them, which clears the rest of the band and
# still leaves the neighbouring tracks usable.
proc manufacturability::reserve_tracks {block} {
    variable track_layer
    set layer [[ord::get_db_tech] findLayer $track_layer]
    set half_width [expr {[$layer getWidth] / 2}]
    set die [$block getDieArea]

    set existing {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }

    set created 0
    foreach y [reserved_tracks $block] {
        set ylo [expr {max($y - $half_width, [$die yMin])}]
        set yhi [expr {min($y + $half_width, [$die yMax])}]
        set key [list [$die xMin] $ylo [$die xMax] $yhi]
        if {[dict exists $existing $key]} continue
        odb::dbObstruction_create $block $layer [$die xMin] $ylo [$die xMax] $yhi
        incr created
    }
    return $created
}

# Apply the rules. Padding lives in the placer's memory only, so call this
# again in every step that legalises cells; the rest is kept in the database.
proc manufacturability::apply {} {
    variable clock_layers
    variable padding_sites
    set block [ord::get_db_block]

    # clock trunks on the upper layers
    set_routing_layers -clock [join $clock_layers -]

    # padding for cells with many pins
    set masters [lmap master [padded_masters] { $master getName }]
    set_placement_padding -masters $masters -left $padding_sites -right $padding_sites

    # blockages over the reserved tracks
    set created [reserve_tracks $block]

    puts "manufacturability: clock trunks on [join $clock_layers -],\
          [llength $masters] masters padded by $padding_sites site,\
          $created new track blockages"
}

# Name the hardened blocks with a tree of their own, replacing the default,
# or, without an argument, return those named. An empty list names none.
proc manufacturability::trunk_blocks {args} {
    variable trunk_masters
    variable trunk_masters_named
    if {[llength $args] > 1} {
        error "usage: manufacturability::trunk_blocks ?NAMES?"
    }
    if {[llength $args]} {
        set trunk_masters [lindex $args 0]
        set trunk_masters_named 1
    }
    return $trunk_masters
}

# Name the hardened blocks whose clock pins are leaves, replacing those named
# before, or, without an argument, return those named.
proc manufacturability::leaf_blocks {args} {
    variable leaf_masters
    if {[llength $args] > 1} {
        error "usage: manufacturability::leaf_blocks ?NAMES?"
    }
    if {[llength $args]} {
        set leaf_masters [lindex $args 0]
    }
    return $leaf_masters
}

# Nets that carry a clock: the clock ports' nets, the nets typed as clock, and
# those behind buffers, inverters and the kit's clock gates on them. The
# clock gates are known by their master's name and clock pin, which a LEF
# gives as well as the layout tool's database; the pins' own clock type is
# not used, because a LEF leaves it out (USE SIGNAL) where the layout tool's
# database has it from Liberty.
proc manufacturability::clock_nets {block} {
    variable clock_ports
    variable clock_gates
    set nets {}
    foreach name $clock_ports {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            dict set nets [$bterm getNet] 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set nets $net 1
        }
    }

    set queue [dict keys $nets]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { incr inputs }
                if {[$other isOutputSignal]} { lappend outputs $other }
            }
            set gate [expr {[dict exists $clock_gates [$master getName]]
                && [dict get $clock_gates [$master getName]] eq [[$iterm getMTerm] getName]}]
            if {!$gate && $inputs != 1} continue
            if {[llength $outputs] != 1} continue
            set out_net [[lindex $outputs 0] getNet]
            if {$out_net eq "NULL" || [dict exists $nets $out_net]} continue
            dict set nets $out_net 1
            lappend queue $out_net
        }
    }
    return $nets
}

# Clock nets above the leaf-driving stage: every load passes the clock on,
# through a cell whose output is a clock net or into a hardened block's tree.
# The clock nets may be given, as clock_nets returns them.
proc manufacturability::trunk_nets {block {clocks ""}} {
    variable trunk_masters
    if {$clocks eq ""} {
        set clocks [clock_nets $block]
    }
    set trunks {}
    dict for {net unused} $clocks {
        set loads 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[$master getName] ni $trunk_masters} { set leaf 1 }
                continue
            }
            set relays 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [dict exists $clocks [$other getNet]]} {
                    set relays 1
                }
            }
            if {!$relays} { set leaf 1 }
        }
        if {$loads && !$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Shapes of a routed wire as {kind layer xlo ylo xhi yhi}, kind being
# segment, via or patch. Only shapes on the named layers are returned.
proc manufacturability::wire_shapes {wire layers} {
    set shapes {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set half_width 0
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set half_width [expr {[$layer getWidth] / 2}]
                set previous {}
            } \
            $::odb::dbWireDecoder_RULE {
                set half_width [expr {[[$decoder getRule] getWidth] / 2}]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous] && $point ne $previous && $layer in $layers} {
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    lappend shapes [list segment $layer \
                        [expr {min($x1, $x2) - $half_width}] [expr {min($y1, $y2) - $half_width}] \
                        [expr {max($x1, $x2) + $half_width}] [expr {max($y1, $y2) + $half_width}]]
                }
                set previous $point
            } \
            $::odb::dbWireDecoder_TECH_VIA - \
            $::odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                foreach box [$via getBoxes] {
                    set via_layer [$box getTechLayer]
                    if {$via_layer ni $layers} continue
                    lappend shapes [list via $via_layer \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                set layer [$decoder getLayer]
                set half_width [expr {[$layer getWidth] / 2}]
            } \
            $::odb::dbWireDecoder_RECT {
                # Some builds of the database cannot hand the patch's
                # offsets to Tcl: take a square of the wire's width instead.
                lassign $previous x y
                if {[catch {lassign [$decoder getRect] x1 y1 x2 y2}]} {
                    lassign [list -$half_width -$half_width $half_width $half_width] x1 y1 x2 y2
                }
                if {$layer in $layers} {
                    lappend shapes [list patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
            }
    }
    return $shapes
}

proc manufacturability::rect_text {block xlo ylo xhi yhi} {
    set scale [$block getDbUnitsPerMicron]
    format "%.3f %.3f %.3f %.3f" \
        [expr {double($xlo) / $scale}] [expr {double($ylo) / $scale}] \
        [expr {double($xhi) / $scale}] [expr {double($yhi) / $scale}]
}

proc manufacturability::box_text {block box} {
    rect_text $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Rule 1: wires and pins of trunk nets below the lowest clock layer.
proc manufacturability::check_clock_layers {block offenders_var} {
    variable clock_layers
    variable trunk_masters
    upvar $offenders_var offenders
    set lowest [[[ord::get_db_tech] findLayer [lindex $clock_layers 0]] getRoutingLevel]
    set low_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level > 0 && $level < $lowest} { lappend low_layers $layer }
    }
    set trunks [trunk_nets $block]
    # A chip without rows takes the cells' outlines as they are.
    set site_width 0
    if {[llength [$block getRows]]} {
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    }
    set count 0

    foreach net $trunks {
        set name [$net getName]

        # Outlines of the net's cells, one site wider on each side. Vias,
        # patches and wires inside them are the way down to a cell pin.
        set access {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend access [list [expr {[$box xMin] - $site_width}] [$box yMin] \
                [expr {[$box xMax] + $site_width}] [$box yMax]]
        }

        # routed segments and patches outside the pin access
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [wire_shapes $wire $low_layers] {
                lassign $shape kind layer xlo ylo xhi yhi
                if {$kind eq "via"} continue
                set inside 0
                foreach box $access {
                    lassign $box ax1 ay1 ax2 ay2
                    if {$xlo >= $ax1 && $xhi <= $ax2 && $ylo >= $ay1 && $yhi <= $ay2} {
                        set inside 1
                        break
                    }
                }
                if {$inside} continue
                incr count
                lappend offenders "clock_layers $name [$layer getName] [rect_text $block $xlo $ylo $xhi $yhi] $kind"
            }
        }

        # block pins
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ni $low_layers} continue
                    incr count
                    lappend offenders "clock_layers $name [[$box getTechLayer] getName] [box_text $block $box] pin [$bterm getName]"
                }
            }
        }

        # clock pins of hardened blocks
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $trunk_masters} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ni $low_layers} continue
                    incr count
                    lappend offenders "clock_layers $name [[$box getTechLayer] getName] [placed_box_text $block $inst $box] pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    return [list [llength $trunks] $count]
}

# A master's box placed by its instance's orientation and location.
proc manufacturability::placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set corners {}
    foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch -- [$inst getOrient] {
            R0     { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
            MX     { lappend corners [expr {$x + $u}] [expr {$y + $height - $v}] }
            MY     { lappend corners [expr {$x + $width - $u}] [expr {$y + $v}] }
            R180   { lappend corners [expr {$x + $width - $u}] [expr {$y + $height - $v}] }
            R90    { lappend corners [expr {$x + $height - $v}] [expr {$y + $u}] }
            R270   { lappend corners [expr {$x + $v}] [expr {$y + $width - $u}] }
            MXR90  { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
            MYR90  { lappend corners [expr {$x + $height - $v}] [expr {$y + $width - $u}] }
        }
    }
    lassign $corners x1 y1 x2 y2
    list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

proc manufacturability::placed_box_text {block inst box} {
    rect_text $block {*}[placed_box $inst $box]
}

# Rule 2: padded cells whose row neighbour is closer than the padding. Fill
# and decap cells, which have no signal pins, are no neighbours.
proc manufacturability::check_padding {block offenders_var} {
    variable padded_pin_count
    variable padding_sites
    upvar $offenders_var offenders

    set site_width 0
    foreach row [$block getRows] {
        set site_width [[$row getSite] getWidth]
        break
    }
    set least_gap [expr {$padding_sites * $site_width}]

    set pin_counts {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {![dict exists $pin_counts $master]} {
            dict set pin_counts $master [signal_pin_count $master]
        }
        set pins [dict get $pin_counts $master]
        if {$pins == 0} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $pins $inst]
    }

    set checked 0
    set count 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set last [expr {[llength $cells] - 1}]
        for {set i 0} {$i <= $last} {incr i} {
            lassign [lindex $cells $i] xlo xhi pins inst
            if {$pins < $padded_pin_count} continue
            incr checked
            set gaps {}
            if {$i > 0} {
                set left [expr {$xlo - [lindex $cells $i-1 1]}]
                if {$left < $least_gap} { lappend gaps "left [lindex $cells $i-1 3]" }
            }
            if {$i < $last} {
                set right [expr {[lindex $cells $i+1 0] - $xhi}]
                if {$right < $least_gap} { lappend gaps "right [lindex $cells $i+1 3]" }
            }
            foreach gap $gaps {
                lassign $gap side neighbour
                incr count
                lappend offenders "cell_padding [$inst getName] [[$inst getMaster] getName] $side [$neighbour getName] [box_text $block [$inst getBBox]]"
            }
        }
    }
    return [list $checked $count]
}

# Spacing that a shape needs from a minimum-width wire on a reserved track.
proc manufacturability::band_spacing {layer xlo ylo xhi yhi} {
    set width [expr {max(min($xhi - $xlo, $yhi - $ylo), [$layer getWidth])}]
    $layer findV55Spacing $width [expr {$xhi - $xlo}]
}

proc manufacturability::fill_box {fill} {
    if {[catch {set rect [$fill getRect]}]} {
        set rect [odb::new_Rect]
        $fill getRect $rect
    }
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Rule 3: shapes on the track layer within the spacing of a reserved track.
proc manufacturability::check_reserved_tracks {block offenders_var} {
    variable track_layer
    variable track_pitch_um
    variable track_period
    upvar $offenders_var offenders
    set layer [[ord::get_db_tech] findLayer $track_layer]
    set half_width [expr {[$layer getWidth] / 2}]
    set origin [[$block getDieArea] yMin]
    set period [expr {round($track_pitch_um * $track_period * [$block getDbUnitsPerMicron])}]

    set shapes {}

    # signal and clock wires
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [wire_shapes $wire [list $layer]] {
            lappend shapes [list "net [$net getName] [lindex $shape 0]" {*}[lrange $shape 2 end]]
        }
    }

    # power, ground and other special wires
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[$sbox getTechLayer] eq $layer} {
                        lappend shapes [list "special [$net getName] strap" [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend shapes [list "special [$net getName] via" \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }

    # block pins
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # pins of placed instances
    set pin_boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        if {![dict exists $pin_boxes $master]} {
            set boxes {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend boxes [list [$mterm getName] $box]
                        }
                    }
                }
            }
            dict set pin_boxes $master $boxes
        }
        foreach pin_box [dict get $pin_boxes $master] {
            lassign $pin_box mterm box
            lappend shapes [list "pin [$inst getName]/$mterm" {*}[placed_box $inst $box]]
        }
    }

    # metal fill
    foreach fill [$block getFills] {
        if {[$fill getTechLayer] ne $layer} continue
        lappend shapes [list "fill" {*}[fill_box $fill]]
    }

    # Find the first reserved track above the shape's lower edge less the
    # clearance. The shape intrudes when that track lies below its upper edge
    # plus the clearance.
    set count 0
    foreach item $shapes {
        lassign $item owner xlo ylo xhi yhi
        set clearance [expr {$half_width + [band_spacing $layer $xlo $ylo $xhi $yhi]}]
        set track [expr {int(floor(double($ylo - $clearance - $origin) / $period)) + 1}]
        set centre [expr {$origin + $track * $period}]
        if {$centre >= $yhi + $clearance} continue
        incr count
        set where [format "%.3f" [expr {double($centre) / [$block getDbUnitsPerMicron]}]]
        lappend offenders "reserved_tracks $owner [$layer getName] [rect_text $block $xlo $ylo $xhi $yhi] track $where"
    }
    return [list [llength $shapes] $count]
}

# Rule 4: placed hardened blocks with clock pins, the inputs on clock nets,
# that are named neither trunk blocks nor leaf blocks. The kit's memories
# need no name: their clock pins are leaves.
proc manufacturability::check_named_blocks {block offenders_var} {
    variable trunk_masters
    variable leaf_masters
    variable memory_masters
    upvar $offenders_var offenders
    set clocks [clock_nets $block]
    set checked 0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![$inst isPlaced]} continue
        set name [$master getName]
        set memory 0
        foreach pattern $memory_masters {
            if {[string match $pattern $name]} { set memory 1 }
        }
        if {$memory} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $clocks $net]} {
                lappend pins [[$iterm getMTerm] getName]
            }
        }
        if {![llength $pins]} continue
        incr checked
        if {$name in $trunk_masters || $name in $leaf_masters} continue
        incr count
        lappend offenders "named_blocks [$inst getName] $name is neither a trunk nor a leaf block, clock pins [join [lsort $pins]]"
    }
    return [list $checked $count]
}

# Report every rule's violations on the loaded database and return their
# total. The lines are 'rule NAME checked N violations N', then 'offender'
# lines and a closing 'result PASS' or 'result FAIL'. The counts stay in the
# dictionary counts, by rule.
#
# Options: -trunk_blocks NAMES names the hardened blocks with a tree of their
# own, as trunk_blocks does; -leaf_blocks NAMES those whose clock pins are
# leaves, as leaf_blocks does; -nets FILE writes every clock net, one a line,
# as 'clock NAME trunk' or 'clock NAME leaf'. The line 'clock nets N trunk
# nets N' and the blocks of both lists come before the rules. A block named
# in both lists is an error.
proc manufacturability::report {args} {
    variable offender_limit
    variable counts
    variable trunk_masters
    variable trunk_masters_named
    variable leaf_masters
    set nets_file ""
    foreach {option value} $args {
        switch -- $option {
            -trunk_blocks { trunk_blocks $value }
            -leaf_blocks { leaf_blocks $value }
            -nets { set nets_file $value }
            default { error "manufacturability::report: unknown option $option" }
        }
    }
    set counts {}
    set block [ord::get_db_block]
    set total 0
    set listed {}
    puts "manufacturability report: block [$block getName]"

    # The hardened blocks with a tree of their own. A name that the caller
    # gave and that no loaded library has is told, as it may be misspelt.
    puts "trunk blocks [expr {[llength $trunk_masters] ? [join $trunk_masters] : "none"}]"
    if {$trunk_masters_named} {
        foreach name $trunk_masters {
            if {[[ord::get_db] findMaster $name] eq "NULL"} {
                puts "note: trunk block $name is no master of the loaded libraries"
            }
        }
    }
    puts "leaf blocks [expr {[llength $leaf_masters] ? [join $leaf_masters] : "none"}]"
    foreach name $leaf_masters {
        if {[[ord::get_db] findMaster $name] eq "NULL"} {
            puts "note: leaf block $name is no master of the loaded libraries"
        }
    }
    set both [lmap name $leaf_masters { expr {$name in $trunk_masters ? $name : [continue]} }]
    if {[llength $both]} {
        error "manufacturability::report: [join $both] named both trunk and leaf block"
    }

    # clock and trunk nets
    set clocks [clock_nets $block]
    set trunks [trunk_nets $block $clocks]
    puts "clock nets [dict size $clocks] trunk nets [llength $trunks]"
    dict set counts clock_nets [dict size $clocks]
    dict set counts trunk_nets [llength $trunks]
    if {$nets_file ne ""} {
        set trunk_set {}
        foreach net $trunks { dict set trunk_set $net 1 }
        set lines {}
        foreach net [dict keys $clocks] {
            lappend lines "clock [$net getName] [expr {[dict exists $trunk_set $net] ? "trunk" : "leaf"}]"
        }
        set channel [open $nets_file w]
        puts -nonewline $channel [join [lsort $lines] \n]\n
        close $channel
    }

    foreach {rule check} {
        clock_layers check_clock_layers
        cell_padding check_padding
        reserved_tracks check_reserved_tracks
        named_blocks check_named_blocks
    } {
        set offenders {}
        lassign [$check $block offenders] checked count
        puts "rule $rule checked $checked violations $count"
        dict set counts $rule $count
        incr total $count
        lappend listed {*}[lrange $offenders 0 [expr {$offender_limit - 1}]]
    }

    foreach line $listed {
        puts "offender $line"
    }
    puts "result [expr {$total ? "FAIL" : "PASS"}] violations $total"
    return $total
}
