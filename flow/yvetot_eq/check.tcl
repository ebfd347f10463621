source $::env(TOP_FLOW)/setup.tcl
load_design $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_FAULT)]} {
    puts "fault planted by $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}
set tech [[ord::get_db] getTech]

set failures 0
proc fail {check message} {
    incr ::failures
    puts "FAIL $check: $message"
}
proc pass {check message} {
    puts "ok   $check: $message"
}
proc microns {value} {
    return [pins::microns $value]
}
proc level {layer} {
    return [[$::tech findLayer $layer] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set tile_south [expr {[microns [$die yMin]] + $::env(TOP_MARGIN)}]
set tile_north [expr {[microns [$die yMax]] - $::env(TOP_MARGIN)}]

# OUTLINE

set ratio [expr {$die_width / $die_height}]
if {$ratio < 4.5 || $ratio > 5.5} {
    fail outline [format "die %.3f x %.3f um is %.2f:1, not about 5:1" $die_width $die_height $ratio]
} else {
    pass outline [format "die %.3f x %.3f um, %.2f:1" $die_width $die_height $ratio]
}

# TILES

set tiles [tiles_in_order]
set indices [lmap entry $tiles {lindex $entry 0}]
if {[join $indices ,] ne "0,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15"} {
    fail tiles "tiles take sample groups $indices, 0 to 15 expected"
}

set grid_x 0.432
set grid_y 2.16
set previous_east ""
set channels {}
foreach entry $tiles {
    lassign $entry index inst
    set box [$inst getBBox]
    set west [microns [$box xMin]]
    set east [microns [$box xMax]]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {abs([microns [$box yMin]] - $tile_south) > 1e-3 || abs([microns [$box yMax]] - $tile_north) > 1e-3} {
        lappend problems "not the full height between the margins"
    }
    if {abs($west / $grid_x - round($west / $grid_x)) > 1e-4 || abs([microns [$box yMin]] / $grid_y - round([microns [$box yMin]] / $grid_y)) > 1e-4} {
        lappend problems "off the site and track grid"
    }
    if {$previous_east ne ""} {
        lappend channels [expr {$west - $previous_east}]
    }
    set previous_east $east
    if {[llength $problems]} {
        fail tiles "tile $index ([$inst getName]): [join $problems {, }]"
    }
}
lappend channels [expr {$core_east - $previous_east}]

# CHANNELS AND TOP REGION

set region [$block findRegion top_region]
if {$region eq "NULL"} {
    fail region "the database has no top_region"
} else {
    set box [lindex [$region getBoundaries] 0]
    set region_west [microns [$box xMin]]
    set region_east [microns [$box xMax]]
    set tile_west [microns [[[lindex $tiles 0 1] getBBox] xMin]]
    set channels [linsert $channels 0 [expr {$tile_west - $region_east}]]
    if {abs($region_west - $core_west) > 1e-3 || abs([microns [$box yMin]] - $tile_south) > 1e-3
            || abs([microns [$box yMax]] - $tile_north) > 1e-3} {
        fail region "top_region is not a full-height strip at the west end of the core"
    } elseif {$region_east - $region_west < 20.0 || $region_east - $region_west > 40.0} {
        fail region [format "top_region is %.3f um wide, planned about 24 um" [expr {$region_east - $region_west}]]
    } else {
        pass region [format "top_region %.3f um wide at the west end" [expr {$region_east - $region_west}]]
    }

    set outside 0
    set members 0
    set area 0.0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set cell [$inst getBBox]
            set area [expr {$area + [microns [$cell getDX]] * [microns [$cell getDY]]}]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                incr outside
            }
        }
    }
    set utilization [expr {$area / ([microns [$box getDX]] * [microns [$box getDY]])}]
    if {$outside} {
        fail region "$outside of $members top cells lie outside top_region"
    } elseif {$utilization > 0.70} {
        fail region [format "top cells fill %.0f %% of top_region" [expr {100 * $utilization}]]
    } else {
        pass region [format "%d top cells inside top_region, %.0f %% of it" $members [expr {100 * $utilization}]]
    }
}

set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
if {$widest > 10.0} {
    fail channels [format "a channel is %.3f um wide, more than 10 um" $widest]
} elseif {[llength $channels] != 17} {
    fail channels "[llength $channels] channels found, 17 expected"
} else {
    pass channels [format "17 channels of %.3f to %.3f um" $narrowest $widest]
}

# BLOCK PINS

# Samples and decisions stand straight over their tile pins; everything else is on the west edge.
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
proc side {box} {
    global die
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    set layer [[$box getTechLayer] getName]
    set where [side $box]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(rx_data|dec_data)\[(\d+)\]$} $name -> bus bit]} {
        set wanted [expr {$bus eq "rx_data" ? "north" : "south"}]
        set tile_pin [expr {$bus eq "rx_data" ? "sample_in\[[expr {$bit % 18}]\]" : "decision_out\[[expr {$bit % 6}]\]"}]
        set index [expr {$bus eq "rx_data" ? $bit / 18 : $bit / 6}]
        set iterm [[lindex $tiles $index 1] findITerm $tile_pin]
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {$where ne $wanted || $layer ne "M5" || abs($x - $pin_x) > [pins::dbu 0.024]} {
            lappend misplaced "$name on $where $layer, not over tile $index $tile_pin"
        }
    } elseif {$name in {rx_valid dec_valid}} {
        set wanted [expr {$name eq "rx_valid" ? "north" : "south"}]
        if {$where ne $wanted || [microns $x] > $region_east} {
            lappend misplaced "$name on $where, not at the west end of the $wanted edge"
        }
    } elseif {$where ne "west" || $layer ne "M4"} {
        lappend misplaced "$name on $where $layer, not west on M4"
    }
}
if {[llength $misplaced]} {
    fail pins "[llength $misplaced] misplaced, first [lindex $misplaced 0]"
} else {
    pass pins "[llength [$block getBTerms]] ports on their planned edges and layers"
}

# PORT BUFFERS

# Every sample and decision port meets exactly one buffer, fixed in the margin rows on its own
# side at the x of the tile pin that it drives or reads, and that buffer meets the tile pin alone.
set tolerance 0.5
proc other_end {buffer net} {
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne $net} {
            return [$iterm getNet]
        }
    }
    return NULL
}
set problems {}
set buffer_count 0
foreach bus {rx_data dec_data} side {north south} {
    set previous_x ""
    foreach name [pins::bus $bus] {
        set bit [lindex [regexp -inline {\[(\d+)\]$} $name] 1]
        set index [expr {$bus eq "rx_data" ? $bit / 18 : $bit / 6}]
        set tile_pin [expr {$bus eq "rx_data" ? "sample_in\[[expr {$bit % 18}]\]" : "decision_out\[[expr {$bit % 6}]\]"}]
        set iterm [[lindex $tiles $index 1] findITerm $tile_pin]
        set pin [$iterm getBBox]
        set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]

        set port_net [[$block findBTerm $name] getNet]
        set cells [lmap item [$port_net getITerms] {$item getInst}]
        if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] isBlock] || ![pins::is_buffer [lindex $cells 0]]} {
            set names [lmap cell $cells {$cell getName}]
            lappend problems "$name meets [expr {[llength $names] ? [join $names {, }] : {no cell}}], not one buffer"
            continue
        }
        set buffer [lindex $cells 0]
        set tile_net [other_end $buffer $port_net]
        if {$tile_net eq "NULL" || [llength [$tile_net getITerms]] != 2 || [llength [$tile_net getBTerms]]
                || [$iterm getNet] ne $tile_net} {
            lappend problems "[$buffer getName] of $name does not meet tile $index $tile_pin alone"
            continue
        }

        set box [$buffer getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set in_rows [expr {$side eq "north"
            ? [microns [$box yMin]] >= $tile_north - 1e-3 && [microns [$box yMax]] <= $core_north + 1e-3
            : [microns [$box yMax]] <= $tile_south + 1e-3 && [microns [$box yMin]] >= $core_south - 1e-3}]
        if {[$buffer getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "[$buffer getName] of $name is [$buffer getPlacementStatus], not fixed"
        } elseif {!$in_rows} {
            lappend problems "[$buffer getName] of $name lies outside the $side margin rows"
        } elseif {abs($x - $pin_x) > $tolerance} {
            lappend problems [format "%s of %s lies %.3f um from tile %d %s" [$buffer getName] $name [expr {$x - $pin_x}] $index $tile_pin]
        } elseif {$previous_x ne "" && $x <= $previous_x} {
            lappend problems "[$buffer getName] of $name is out of symbol order"
        }
        set previous_x $x
        incr buffer_count
    }
}

# Share of the margin rows that cells take, port buffers, taps and repair cells alike.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $tile_north - 1e-3 || [microns [$box yMax]] <= $tile_south + 1e-3} {
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
}
set margin_cells 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box yMin]] >= $tile_north - 1e-3 || [microns [$box yMax]] <= $tile_south + 1e-3} {
        set margin_cells [expr {$margin_cells + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
}
if {$buffer_count != 384 && ![llength $problems]} {
    lappend problems "$buffer_count buffered ports found, 384 expected"
}
if {$row_area == 0} {
    lappend problems "the floorplan has no rows in the margins"
}
if {[llength $problems]} {
    fail port_buffers "[llength $problems] problems, first [lindex $problems 0]"
} else {
    pass port_buffers [format "%d sample and decision ports each meet one fixed buffer within %.1f um of their tile pin, margin rows %.1f %% full" \
        $buffer_count $tolerance [expr {100 * $margin_cells / $row_area}]]
}

# LAYERS

set problems {}
foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {$box eq ""} continue
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
            lappend problems "supply pin [$bterm getName] on $layer"
        }
    } elseif {[level $layer] < [level M2] || [level $layer] > [level M7]} {
        lappend problems "signal pin [$bterm getName] on $layer"
    }
}
set tile_master [[ord::get_db] findMaster yvetot_tile]
foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level M5]} {
                lappend problems "tile pin [$mterm getName] on [$layer getName]"
            }
        }
    }
}
foreach box [$tile_master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level M5]} {
        lappend problems "tile obstruction on [$layer getName]"
    }
}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            if {[$layer getRoutingLevel] > [level M9] || (!$special && [$layer getRoutingLevel] > [level M7])} {
                lappend problems "[$net getName] has a special wire on [$layer getName]"
                break
            }
        }
    }
}
foreach layer {M8 M9} {
    set found 0
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        lappend problems "the grid has no $layer straps"
    }
}
if {[llength $problems]} {
    fail layers "[llength $problems] problems, first [lindex $problems 0]"
} else {
    pass layers "signals on M2 to M7, tile up to M5, supply straps on M8 and M9 with pins on M9"
}

# PLACEMENT AND SUPPLIES

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set violations [check_placement]
if {$unplaced || ($violations ne "" && $violations != 0)} {
    fail placement "$unplaced unplaced cells, check_placement reports $violations"
} else {
    pass placement "[llength [$block getInsts]] instances placed and legal"
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr open
        }
    }
}
if {$open} {
    fail supplies "$open supply pins are not on their supply net"
} else {
    pass supplies "every supply pin is on VDD or VSS"
}

# SCAN

# Synchronizer first stages stay plain, and so does the compute reset synchronizer, whose
# asynchronous clear no scan flop has.
set plain {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {[string match {*sync*.stage1*} $name] || [string match {compute_reset_sync.*} $name]} continue
    lappend plain $name
}
set open_inputs 0
foreach inst [scan::flops] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
if {[llength $plain] || $open_inputs} {
    fail scan "[llength $plain] plain flops outside synchronizers, $open_inputs open scan inputs"
} else {
    pass scan "[llength [scan::flops]] top scan flops on the chains"
}

if {$failures} {
    puts "FAIL $failures floorplan checks failed"
    exit 1
}
puts "PASS every floorplan check"
