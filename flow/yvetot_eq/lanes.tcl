source $::env(TOP_FLOW)/setup.tcl
load_design $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_FAULT)]} {
    puts "fault planted by $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

# Shapes of a routed net as {layer via xMin yMin xMax yMax}, in DBU.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set shapes {}
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            # A via shape has no layer of its own.
            if {[$shape isVia]} {
                set name via
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# A straight net has no via and lies on one layer along one track.
proc straightness {net layer} {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        return "not routed"
    }
    set horizontal [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set across {}
    foreach shape $shapes {
        lassign $shape shape_layer via x0 y0 x1 y1
        if {$via} {
            return "has a via"
        }
        if {$shape_layer ne $layer} {
            return "runs on $shape_layer"
        }
        lappend across [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
    if {[llength [lsort -unique $across]] > 1} {
        return "is bent"
    }
    return ""
}

# A sample or decision net runs from the edge pin or the tile pin to the port buffer, which
# stands in the margin rows between them, so each is a stub of at most a few microns. It must
# stay inside the box that holds the buffer and its pins, widened by 1 um. Pin access at the
# buffer takes a track or two of jog on such a stub, so its tracks are not counted.
proc buffered_straightness {net buffer} {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        return "not routed"
    }
    set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 1.0}]
    set box [$buffer getBBox]
    set x_low [$box xMin]; set y_low [$box yMin]; set x_high [$box xMax]; set y_high [$box yMax]
    set ends {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            lappend ends {*}[$pin getBoxes]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ends [$iterm getBBox]
        }
    }
    foreach end $ends {
        set x_low [expr {min($x_low, [$end xMin])}]
        set y_low [expr {min($y_low, [$end yMin])}]
        set x_high [expr {max($x_high, [$end xMax])}]
        set y_high [expr {max($y_high, [$end yMax])}]
    }
    foreach shape $shapes {
        lassign $shape shape_layer via x0 y0 x1 y1
        if {$x0 < $x_low - $margin || $x1 > $x_high + $margin || $y0 < $y_low - $margin || $y1 > $y_high + $margin} {
            return "leaves the span of its port buffer and pins ([expr {$via ? "via" : $shape_layer}] at\
                    [format %.2f [expr {$x0 / 1000.0}]], [format %.2f [expr {$y0 / 1000.0}]] to\
                    [format %.2f [expr {$x1 / 1000.0}]], [format %.2f [expr {$y1 / 1000.0}]])"
        }
    }
    return ""
}

proc port_buffer_of {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc sample_port_of {buffer} {
    foreach iterm [$buffer getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL"} continue
        foreach port [$other getBTerms] {
            if {[regexp {^(rx_data|dec_data)\[} [$port getName]]} {
                return $port
            }
        }
    }
    return ""
}

# Tile output pin to the next tile's input pin through channel buffers, or "" if the net is
# not the first piece of such a lane.
proc split_lane {net} {
    set seen 0
    for {set hop 0} {$hop < 8} {incr hop} {
        set iterms [$net getITerms]
        if {[llength [$net getBTerms]] || [llength $iterms] != 2} {
            return ""
        }
        set load [lindex [lmap iterm $iterms {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }] 0]
        if {$load eq ""} {
            return ""
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            return [expr {$seen ? [$inst getName] : ""}]
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        incr seen
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# NETS
# Samples and decisions join an edge pin to a tile pin through a port buffer, so each is two
# stubs across the margin. A lane joins two tile pins
# across a channel on M4. Lanes that gained a buffer in the channel are counted and left out,
# and so is the wrap turn, which joins two pins of the last tile and turns on M5.
set checked(sample) 0
set checked(lane) 0
set checked(turn) 0
set checked(split) 0
set failures {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    set tile_pins [lmap iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue
    }]
    set buffer [port_buffer_of $net]
    if {$buffer ne "" && [llength $iterms] == 1 && [llength $bterms] == 1
            && [regexp {^(rx_data|dec_data)\[} [[lindex $bterms 0] getName]]} {
        set kind sample
    } elseif {$buffer ne "" && ![llength $bterms] && [llength $iterms] == 2 && [llength $tile_pins] == 1
            && [sample_port_of $buffer] ne ""} {
        set kind sample
    } elseif {![llength $bterms] && [llength $iterms] == 2 && [llength $tile_pins] == 2} {
        if {[[lindex $tile_pins 0] getInst] eq [[lindex $tile_pins 1] getInst]} {
            incr checked(turn)
            continue
        }
        set kind lane
        set layer M4
    } else {
        if {[llength $tile_pins] == 1 && [[lindex $tile_pins 0] isOutputSignal] && [split_lane $net] ne ""} {
            incr checked(split)
        }
        continue
    }
    incr checked($kind)
    if {$kind eq "sample"} {
        set problem [buffered_straightness $net $buffer]
    } else {
        set problem [straightness $net $layer]
    }
    if {$problem ne ""} {
        lappend failures "[$net getName] $problem"
    }
}
puts "$checked(sample) sample and decision nets, $checked(lane) lane nets checked"
puts "left out: $checked(turn) wrap turns, $checked(split) lanes split by channel buffers"
if {$checked(sample) != 2 * (48 * 6 + 48 * 2) || $checked(lane) == 0} {
    puts "FAIL lanes: expected 768 sample and decision nets, two for each port, and some lanes"
    exit 1
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL lanes: $failure"
    }
    puts "FAIL [llength $failures] nets are not straight"
    exit 1
}
puts "PASS every sample, decision and direct lane net is straight"
