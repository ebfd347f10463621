set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]

# LANES

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# A lane leaves one tile on an output pin and enters the neighbour on an input pin of the same
# M4 track. Repair can split it with buffers in the channel, so each chain is followed
# through single-fanout buffers. Every entry is {y_min y_max channel_low channel_high nets}.
proc lane_chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach start [$inst getITerms] {
            if {![$start isOutputSignal]} continue
            set net [$start getNet]
            set nets {}
            for {set hop 0} {$hop < 8} {incr hop} {
                if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getITermCount] != 2} break
                lappend nets $net
                set load [lindex [pins::loads $net] 0]
                if {$load eq ""} break
                set next [$load getInst]
                if {[[$next getMaster] isBlock]} {
                    if {$next eq $inst} break
                    set out [$start getBBox]
                    set in [$load getBBox]
                    if {[$out yMin] != [$in yMin] || [$out yMax] != [$in yMax]} {
                        error "lane [[lindex $nets 0] getName] changes track across its channel"
                    }
                    set channel [lsort -integer [list [[$inst getBBox] xMax] [[$next getBBox] xMin] \
                        [[$inst getBBox] xMin] [[$next getBBox] xMax]]]
                    lappend chains [list [$out yMin] [$out yMax] {*}[lrange $channel 1 2] $nets]
                    break
                }
                if {![pins::is_buffer $next]} break
                set net [[output_of $next] getNet]
            }
        }
    }
    return $chains
}

set chains [lane_chains]
if {![llength $chains]} {
    error "lane guides: no lane joins two tiles"
}

# CHANNEL SUPPLY STACKS

# The core grid joins every rail to every channel strap with an M2 to M5 stack, and the M4
# pad of that stack blocks the lane tracks next to the rail. Where a pad comes within one M4
# pitch of a lane, V3 and V4 are removed and the rail's VIA23 reaches the nearest remaining
# stack of the same strap along an M3 wire. The router otherwise jogs such lanes through M3.
set clearance [$m4 getPitch]
set m3_half [expr {[$m3 getWidth] / 2}]
lassign [[$block findTrackGrid $m3] getGridPatternX 0] m3_origin m3_count m3_step

proc pad_on {sbox layer} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    lassign [$sbox getViaXY] x y
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return [list [expr {[$box yMin] + $y}] [expr {[$box yMax] + $y}]]
        }
    }
    return ""
}

# Lane tracks by channel, as {low high} in y.
set channels {}
foreach chain $chains {
    lassign $chain low high west east
    dict lappend channels [list $west $east] [list $low $high]
}

set opened 0
set wires 0
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set swire [lindex [$net getSWires] 0]
    set stacks {}
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {![$sbox isVia]} continue
            lassign [$sbox getViaXY] x y
            set channel ""
            foreach span [dict keys $channels] {
                if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                    set channel $span
                    break
                }
            }
            if {$channel eq ""} continue
            set pad [pad_on $sbox $m4]
            if {$pad eq ""} continue
            dict lappend stacks [list $channel $x] [list $y $sbox $pad]
        }
    }

    dict for {column entries} $stacks {
        set tracks [dict get $channels [lindex $column 0]]
        set x [lindex $column 1]

        # Both V3 and V4 of a stack go, or neither.
        set blocked {}
        foreach entry $entries {
            lassign $entry y sbox pad
            lassign $pad pad_low pad_high
            foreach track $tracks {
                lassign $track low high
                if {$pad_low < $high + $clearance && $pad_high > $low - $clearance} {
                    dict set blocked $y 1
                    break
                }
            }
        }
        if {![dict size $blocked]} continue
        set rails [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
        set kept [lmap y $rails {
            if {[dict exists $blocked $y]} continue
            set y
        }]
        if {![llength $kept]} {
            error "lane guides: every $supply stack at x [pins::microns $x] blocks a lane"
        }
        foreach entry $entries {
            lassign $entry y sbox
            if {[dict exists $blocked $y]} {
                odb::dbSBox_destroy $sbox
            }
        }
        incr opened [dict size $blocked]

        # M3 wires from each run of opened rails to the kept stacks on either side.
        set wire_x [expr {$m3_origin + round(double($x - $m3_origin) / $m3_step) * $m3_step}]
        set run {}
        foreach y [concat $rails [list ""]] {
            if {$y ne "" && [dict exists $blocked $y]} {
                lappend run $y
                continue
            }
            if {[llength $run]} {
                set below [lindex [lmap k $kept {if {$k < [lindex $run 0]} {set k} else continue}] end]
                set above [lindex [lmap k $kept {if {$k > [lindex $run end]} {set k} else continue}] 0]
                set from [expr {$below eq "" ? [lindex $run 0] : $below}]
                set to [expr {$above eq "" ? [lindex $run end] : $above}]
                odb::dbSBox_create $swire $m3 [expr {$wire_x - $m3_half}] $from \
                    [expr {$wire_x + $m3_half}] $to STRIPE
                incr wires
                set run {}
            }
        }
    }
}
puts "lane guides: $opened channel stacks opened, $wires M3 wires added"
if {$opened} {
    foreach supply {VDD VSS} {
        check_power_grid -net $supply
    }
}

# GUIDES

# Each lane net gets M4 along its own row of GCells. A buffer in the channel is reached by
# turning on M3 at the buffer's column, as the router would at any cell pin.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set columns [concat [$grid getGridX] [$die xMax]]
set rows [concat [$grid getGridY] [$die yMax]]

proc cell_of {lines value} {
    for {set index 0} {$index < [llength $lines] - 2} {incr index} {
        if {$value < [lindex $lines [expr {$index + 1}]]} break
    }
    return $index
}

proc guide {net layer via first_x last_x first_y last_y {term 0}} {
    global columns rows
    set x [lsort -integer [list $first_x $last_x]]
    set y [lsort -integer [list $first_y $last_y]]
    set box [odb::new_Rect [lindex $columns [lindex $x 0]] [lindex $rows [lindex $y 0]] \
        [lindex $columns [expr {[lindex $x 1] + 1}]] [lindex $rows [expr {[lindex $y 1] + 1}]]]
    set created [odb::dbGuide_create $net $layer $via $box 0]
    $created setIsConnectedToTerm $term
}

set guided 0
set split 0
foreach chain $chains {
    lassign $chain low high west east nets
    set row [cell_of $rows [expr {($low + $high) / 2}]]
    if {[llength $nets] > 1} {
        incr split
    }
    foreach net $nets {
        foreach old [$net getGuides] {
            odb::dbGuide_destroy $old
        }
        set ends {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set column [cell_of $columns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set cell_row [cell_of $rows [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend ends [list $column $cell_row [[[$iterm getInst] getMaster] isBlock]]
        }
        lassign $ends first second
        guide $net $m4 $m4 [lindex $first 0] [lindex $second 0] $row $row \
            [expr {[lindex $first 2] || [lindex $second 2]}]
        foreach end $ends {
            lassign $end column cell_row tile
            if {$tile} continue
            guide $net $m3 $m4 $column $column $row $row
            guide $net $m3 $m3 $column $column $row $cell_row
            guide $net $m2 $m3 $column $column $cell_row $cell_row
            guide $net $m1 $m2 $column $column $cell_row $cell_row 1
        }
        incr guided
    }
}
puts "lane guides: [llength $chains] lanes, $split of them split by buffers, $guided nets guided on M4"

# DIRECT LANES

# Clock buffers in the channels at mid-height drop their stacks and run their leaves on the
# test lanes' tracks, and the router would move those lanes aside. Every direct lane is drawn
# here as one FIXED M4 segment between its pins, which the router keeps and routes around.
# The ends sit where the router itself puts them (one wire width inside the west pin, at the
# edge of the east pin).
set drawn 0
foreach chain $chains {
    lassign $chain low high west east nets
    if {[llength $nets] != 1} continue
    set net [lindex $nets 0]
    set boxes [lsort -integer -index 0 [lmap iterm [$net getITerms] {
        set box [$iterm getBBox]
        list [$box xMin] [$box xMax]
    }]]
    set y [expr {($low + $high) / 2}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m4 FIXED
    $encoder addPoint [expr {[lindex $boxes 0 1] - [$m4 getWidth]}] $y
    $encoder addPoint [lindex $boxes 1 0] $y
    $encoder end
    incr drawn
}
puts "lane guides: $drawn direct lanes drawn as FIXED M4 wires"
