source [file join [file dirname [file normalize [info script]]] setup.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL lanes: no routed tile database (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# LIMITS
# A pin-access jog fits the room that the lane guide gives each end, which is the GCell of the
# cell pin and the GCell row of the lane's track. A GCell is 0.57 um, so M2 may run one GCell
# and M3 two, and every via and every shape off M4 must lie within two GCells (in x) of its end.
set gcell 0.57
set limit(M2) [pins::dbu $gcell]
set limit(M3) [pins::dbu [expr {2 * $gcell}]]
set reach [pins::dbu [expr {2 * $gcell}]]

# LANES
# The wire across the tile is on whichever net of the lane buffer spans it: the input port's
# net when the buffer sits at the output pin, and the buffer's output net when it sits at the
# input pin (to the port, or to an exit buffer at the output pin in the exit-buffer trial).
# Every entry is {port net terminal_boxes}.
proc terminal_boxes {net} {
    return [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
        [lmap bterm [$net getBTerms] {$bterm getBBox}]]
}

proc span_of {boxes} {
    set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}

# Output port of a lane buffer, directly or through one exit buffer.
proc output_port {buffer} {
    set net [[$buffer findITerm Y] getNet]
    for {set hop 0} {$hop < 2} {incr hop} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm ne ""} {
            return [$bterm getName]
        }
        set loads [pins::loads $net]
        if {[llength $loads] != 1} break
        set next [[lindex $loads 0] getInst]
        if {![pins::is_buffer $next]} break
        set net [[$next findITerm Y] getNet]
    }
    return ""
}

if {[info exists ::env(CHECK_FAULT)]} {
    puts "fault planted by $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

set lanes {}
set problems {}
foreach inst [$block getInsts] {
    if {![string match *feedthrough.lane*.buffer [$inst getName]]} continue
    set port [output_port $inst]
    if {$port eq ""} {
        lappend problems "[$inst getName] reaches no output port"
        continue
    }
    set best ""
    set widest -1
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set boxes [terminal_boxes $net]
        if {[span_of $boxes] > $widest} {
            set widest [span_of $boxes]
            set best [list $port $net $boxes]
        }
    }
    lappend lanes $best
}
if {![llength $lanes]} {
    puts "FAIL lanes: no lane buffer in the database"
    exit 1
}

# SHAPES
# Every shape of a routed net as {layer is_via xMin yMin xMax yMax}.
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

# Terminals of the net that its wire does not reach from its port. Shapes join where they
# touch on one layer, and a via joins its bottom and top layers inside its outline; the port
# is its pin box on the lane layer, and a cell pin is its box on M1.
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc via_layers {shape} {
    set via [$shape getTechVia]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc touches {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b u0 v0 u1 v1
    return [expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

proc unreached {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [concat [lmap bterm [$net getBTerms] {$bterm getName}] \
            [lmap iterm [$net getITerms] {iterm_name $iterm}]]
    }
    # Nodes: {layers box}, shapes first, then the port, then the cell pins.
    set nodes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                lappend nodes [list [via_layers $shape] $box]
            } else {
                lappend nodes [list [list [[$shape getTechLayer] getName]] $box]
            }
        }
    }
    set terminals {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend terminals [list [$bterm getName] [list [[$box getTechLayer] getName]] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend terminals [list [iterm_name $iterm] M1 \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach terminal $terminals {
        lassign $terminal name layers box
        lappend nodes [list $layers $box $name]
    }
    # Flood from the port's pin.
    set start [expr {[llength $nodes] - [llength $terminals]}]
    set reached [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lassign [lindex $nodes $current] layers box
        for {set other 0} {$other < [llength $nodes]} {incr other} {
            if {[dict exists $reached $other]} continue
            lassign [lindex $nodes $other] other_layers other_box
            set shared 0
            foreach layer $layers {
                if {$layer in $other_layers} {
                    set shared 1
                    break
                }
            }
            if {$shared && [touches $box $other_box]} {
                dict set reached $other 1
                lappend queue $other
            }
        }
    }
    set missing {}
    for {set index $start} {$index < [llength $nodes]} {incr index} {
        if {![dict exists $reached $index]} {
            lappend missing [lindex $nodes $index 2]
        }
    }
    return [lsort -unique $missing]
}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc microns {dbu} {
    return [format %.3f [pins::microns $dbu]]
}

# CHECK
foreach lane [lsort -index 0 $lanes] {
    lassign $lane port net boxes
    set ends [lsort -integer [lmap box $boxes {centre_x $box}]]
    set west [lindex $ends 0]
    set east [lindex $ends end]
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        lappend problems "$port is not routed"
        continue
    }
    set found {}
    set covered {}
    set vias {}
    foreach shape $shapes {
        lassign $shape layer via x0 y0 x1 y1
        if {$layer eq $tile::lane_layer} {
            lappend covered [list $x0 $x1]
            continue
        }
        set at_end 0
        foreach end $ends {
            if {$x0 >= $end - $reach && $x1 <= $end + $reach} {
                set at_end 1
                break
            }
        }
        if {$via} {
            if {!$at_end} {
                lappend vias "a via away from its ends at x [microns $x0] um"
            }
        } elseif {!$at_end} {
            lappend found "$layer away from its ends at x [microns $x0] um"
        } elseif {[info exists limit($layer)]} {
            set run [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
            if {$run > $limit($layer)} {
                lappend found "$layer run of [microns $run] um at x [microns $x0] um"
            }
        } elseif {$layer ne "M1"} {
            lappend found "$layer at its end at x [microns $x0] um"
        }
    }
    # A via away from the ends means a wire there too, unless it is a bare stack.
    if {![llength $found]} {
        set found $vias
    }
    foreach name [unreached $net] {
        lappend found "the wire does not reach $name"
    }

    # M4 must carry the lane wherever it is away from its ends.
    set gaps {}
    set reached $west
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span x0 x1
        if {$x0 > $reached} {
            lappend gaps [list $reached $x0]
        }
        set reached [expr {max($reached, $x1)}]
    }
    if {$reached < $east} {
        lappend gaps [list $reached $east]
    }
    foreach gap $gaps {
        lassign $gap low high
        foreach end $ends {
            if {$low >= $end - $reach && $low < $end + $reach} {
                set low [expr {$end + $reach}]
            }
            if {$high > $end - $reach && $high <= $end + $reach} {
                set high [expr {$end - $reach}]
            }
        }
        if {$high > $low} {
            lappend found "no $tile::lane_layer from x [microns $low] to [microns $high] um"
        }
    }
    if {[llength $found]} {
        lappend problems "$port: [join [lsort -unique $found] {; }]"
    }
}

puts "[llength $lanes] lanes checked in [file tail $::env(CHECK_DB)]"
if {[llength $problems]} {
    foreach problem $problems {
        puts "FAIL lanes: $problem"
    }
    puts "FAIL [llength $problems] lanes leave $tile::lane_layer or miss a pin"
    exit 1
}
puts "PASS every lane runs on $tile::lane_layer across the tile, with pin-access jogs only at its ends, and joins its pins"
