# Abstract with open reserved tracks

# Sourced with the routed database loaded and abstract_lef set to the file to
# write. The layout tool's own abstract gives the header, pins and occupied
# layers, and only its OBS section is written anew.
source [file join [file dirname [info script]] .. rules manufacturability.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set digits [expr {int(ceil(log10($scale)))}]

proc um {value} {
    global digits scale
    set text [format "%.${digits}f" [expr {double($value) / $scale}]]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    return $text
}

proc rect_line {rect} {
    lassign $rect xlo ylo xhi yhi
    return "     RECT  [um $xlo] [um $ylo] [um $xhi] [um $yhi] ;"
}

# Shapes of every kind on one layer, as {xlo ylo xhi yhi}.
proc layer_shapes {block layer} {
    set shapes {}

    # special wires and their vias
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[$sbox getTechLayer] eq $layer} {
                        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }

    # signal wires
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [manufacturability::wire_shapes $wire [list $layer]] {
            lappend shapes [lrange $shape 2 end]
        }
    }

    # routing blockages
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # pins and obstructions of placed instances
    set master_boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        if {![dict exists $master_boxes $master]} {
            set boxes {}
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $layer} { lappend boxes $box }
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $layer} { lappend boxes $box }
                    }
                }
            }
            dict set master_boxes $master $boxes
        }
        foreach box [dict get $master_boxes $master] {
            lappend shapes [manufacturability::placed_box $inst $box]
        }
    }

    # metal fill
    foreach fill [$block getFills] {
        if {[$fill getTechLayer] eq $layer} {
            lappend shapes [manufacturability::fill_box $fill]
        }
    }
    return $shapes
}

proc pin_boxes {block layer} {
    set boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# Write the layout tool's abstract and split it around its OBS section.
set tool_lef $abstract_lef.occupied
write_abstract_lef -bloat_occupied_layers $tool_lef
set stream [open $tool_lef]
set tool_lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
file delete $tool_lef

set obs_start [lsearch -exact $tool_lines "  OBS"]
if {$obs_start < 0} {
    error "abstract: no OBS section in the layout tool's abstract"
}
set obs_end [lsearch -exact -start $obs_start $tool_lines "  END"]
if {$obs_end < 0 || [lsearch -exact -start [expr {$obs_start + 1}] $tool_lines "  OBS"] >= 0} {
    error "abstract: the layout tool's abstract has no single OBS section"
}

# Collect the occupied layers with their obstructions, in the tool's order.
set occupied {}
foreach line [lrange $tool_lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;$} $line -> layer_name]} {
        dict set occupied $layer_name {}
    } elseif {[regexp {^\s*RECT\s} $line] && [info exists layer_name]} {
        dict lappend occupied $layer_name $line
    } else {
        error "abstract: unexpected line in the layout tool's OBS section: $line"
    }
}

# Compute the open bands. Each is one minimum-width wire on the reserved
# track plus the layer's minimum spacing on both sides.
set track_layer [$tech findLayer $manufacturability::track_layer]
set track_width [$track_layer getWidth]
set track_spacing [$track_layer getSpacing]
if {$track_width <= 0 || $track_spacing <= 0} {
    error "abstract: no width or spacing for [$track_layer getName] in the technology"
}
set half_band [expr {($track_width + 1) / 2 + $track_spacing}]
set tracks [manufacturability::reserved_tracks $block]
puts "abstract: [$track_layer getName] width [um $track_width] spacing [um $track_spacing],\
      open band [um [expr {2 * $half_band}]] um on [llength $tracks] reserved tracks"

# Obstruct the track layer between the bands.
set strips {}
set low [$die yMin]
foreach y $tracks {
    set high [expr {$y - $half_band}]
    if {$high > $low} {
        lappend strips [list [$die xMin] $low [$die xMax] $high]
    }
    set low [expr {$y + $half_band}]
}
if {[$die yMax] > $low} {
    lappend strips [list [$die xMin] $low [$die xMax] [$die yMax]]
}

# Check the pins on the track layer against the bands. The first track above
# the pin's lower edge less half a band must lie above its upper edge plus
# half a band.
set origin [$die yMin]
set period [expr {round($manufacturability::track_pitch_um * $manufacturability::track_period * $scale)}]
set pins_on_bands 0
foreach pin [pin_boxes $block $track_layer] {
    lassign $pin name xlo ylo xhi yhi
    set above [expr {$origin + $period * (int(floor(double($ylo - $half_band - $origin) / $period)) + 1)}]
    set where "[$track_layer getName] [um $xlo] [um $ylo] [um $xhi] [um $yhi]"
    if {$above < $yhi + $half_band} {
        puts "abstract: pin $name $where, on the band of y = [um $above]"
        incr pins_on_bands
        continue
    }
    set below [expr {$above - $period}]
    set gap_below [expr {$ylo - $below - $track_width / 2}]
    set gap_above [expr {$above - $track_width / 2 - $yhi}]
    puts "abstract: pin $name $where, clear by [um $gap_below] um of the wire on y = [um $below]\
          and by [um $gap_above] um of the one on y = [um $above]"
}
if {$pins_on_bands} {
    error "abstract: $pins_on_bands pin shapes on [$track_layer getName] lie on reserved bands"
}

# Obstruct TopMetal2 only where it holds a shape outside the pins, which
# leaves the space between the supply straps open.
set shape_layers {TopMetal2}
set shape_obstructions {}
foreach layer_name $shape_layers {
    if {![dict exists $occupied $layer_name]} continue
    set layer [$tech findLayer $layer_name]
    set pins [pin_boxes $block $layer]
    set outside {}
    set shapes [layer_shapes $block $layer]
    foreach shape $shapes {
        lassign $shape xlo ylo xhi yhi
        set covered 0
        foreach pin $pins {
            lassign $pin name pxlo pylo pxhi pyhi
            if {$xlo >= $pxlo && $ylo >= $pylo && $xhi <= $pxhi && $yhi <= $pyhi} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend outside $shape }
    }
    set outside [lsort -unique $outside]
    set outside [lsort -integer -index 1 [lsort -integer -index 0 $outside]]
    dict set shape_obstructions $layer_name $outside
    puts "abstract: $layer_name [llength $shapes] shapes, [expr {[llength $shapes] - [llength $outside]}] inside\
          its [llength $pins] pin shapes, [llength $outside] obstructed"
}

# Write the abstract with the new OBS section.
set written {}
set stream [open $abstract_lef w]
foreach line [lrange $tool_lines 0 $obs_start] {
    puts $stream $line
}
dict for {layer_name rects} $occupied {
    if {$layer_name eq [$track_layer getName]} {
        set rects [lmap strip $strips { rect_line $strip }]
    } elseif {[dict exists $shape_obstructions $layer_name]} {
        set rects [lmap shape [dict get $shape_obstructions $layer_name] { rect_line $shape }]
    }
    if {![llength $rects]} continue
    lappend written $layer_name
    puts $stream "    LAYER $layer_name ;"
    foreach rect $rects {
        puts $stream $rect
    }
}
foreach line [lrange $tool_lines $obs_end end] {
    puts $stream $line
}
close $stream
puts "abstract: [file tail $abstract_lef] written, [llength $strips] [$track_layer getName] strips,\
      obstructions on [join $written {, }]"
