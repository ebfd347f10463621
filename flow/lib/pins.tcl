namespace eval pins {}

# LOOKUP

proc pins::block {} {
    return [ord::get_db_block]
}

proc pins::microns {dbu} {
    return [expr {double($dbu) / [[pins::block] getDbUnitsPerMicron]}]
}

proc pins::dbu {microns} {
    return [expr {round($microns * [[pins::block] getDbUnitsPerMicron])}]
}

proc pins::bterm {name} {
    set bterm [[pins::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name"
    }
    return $bterm
}

# Ports of a bus in bit order, or the one port of that name.
proc pins::bus {name} {
    set found {}
    foreach bterm [[pins::block] getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
            lappend found [list $bit [$bterm getName]]
        }
    }
    if {![llength $found]} {
        pins::bterm $name
        return [list $name]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc pins::loads {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
}

proc pins::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# By Liberty where it is loaded, else by the kit's cell names.
proc pins::is_buffer {inst} {
    set name [[$inst getMaster] getName]
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL" && $cell ne ""} {
        return [$cell is_buffer]
    }
    return [regexp {^(BUF|HB)} $name]
}

# PLACEMENT

# Puts a pin on the die edge, centred at offset along that edge, on a track of layer.
proc pins::place {name side layer offset {length 0.24}} {
    set die [[pins::block] getDieArea]
    set width [pins::microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    switch -- $side {
        west  { set location [list [pins::microns [$die xMin]] $offset]; set size [list $length $width] }
        east  { set location [list [pins::microns [$die xMax]] $offset]; set size [list $length $width] }
        south { set location [list $offset [pins::microns [$die yMin]]]; set size [list $width $length] }
        north { set location [list $offset [pins::microns [$die yMax]]]; set size [list $width $length] }
        default { error "pins::place: bad side $side" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Centre of the first shape of a placed pin, in microns, with its layer.
proc pins::where {name} {
    foreach bpin [[pins::bterm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [pins::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [pins::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            return [list $x $y [[$box getTechLayer] getName]]
        }
    }
    error "pins::where: $name is not placed"
}

# Track slots, in track indices, on one edge. Fixed positions are taken first, then each
# group gets pitch-spaced free tracks as near its centre as the edge allows.
proc pins::allocate {tracks taken count centre pitch} {
    upvar $taken used
    set start [expr {max(0, min($tracks - $count * $pitch - 1, round($centre - $count * $pitch / 2.0)))}]
    set slots {}
    set track $start
    while {[llength $slots] < $count} {
        if {$track >= $tracks} {
            error "pins::allocate: edge is full"
        }
        if {![info exists used($track)] && ![info exists used([expr {$track - 1}])] \
                && ![info exists used([expr {$track + 1}])]} {
            lappend slots $track
            set used($track) 1
            incr track $pitch
        } else {
            incr track
        }
    }
    return $slots
}

# FEEDTHROUGHS

# Buffers whose input is an input port and whose output is an output port.
proc pins::feedthrough_buffers {} {
    set found {}
    foreach inst [[pins::block] getInsts] {
        if {[llength [$inst getITerms]] > 4 || ![pins::is_buffer $inst]} continue
        set in ""
        set out ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal] && [llength [$net getBTerms]]} { set in $net }
            if {[$iterm isOutputSignal] && [llength [$net getBTerms]]} { set out $net }
        }
        if {$in ne "" && $out ne ""} {
            lappend found $inst
        }
    }
    return $found
}

# Gives the port's other loads a buffer of their own, so the port meets buffers only.
proc pins::tap_local_loads {port master keep} {
    set block [pins::block]
    set net [[pins::bterm $port] getNet]
    set others [lmap iterm [pins::loads $net] {
        if {[$iterm getInst] ni $keep} { set iterm } else continue
    }]
    if {![llength $others]} {
        return ""
    }
    set name [string map {[ _ ] {}} "tap_$port"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set local [odb::dbNet_create $block "${name}_net"]
    foreach iterm $others {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $local
        $inst setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    return $buffer
}

# Places a cell on the row grid as near the given point as free sites allow, and fixes it.
# Sites taken this way are remembered, so later calls never overlap earlier ones.
proc pins::fix_near {inst x y {keep_out 0.54}} {
    variable taken
    set block [pins::block]
    set core [$block getCoreArea]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [[$row getBBox] yMin] $row
    }]]
    set site [[lindex $rows 0 1] getSite]
    set site_width [$site getWidth]
    set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
    set first [expr {([$core xMin] + [pins::dbu $keep_out]) / $site_width}]
    set last [expr {([$core xMax] - [pins::dbu $keep_out]) / $site_width - $width}]
    set wanted_row [expr {max(0, min([llength $rows] - 1, ([pins::dbu $y] - [$core yMin]) / [$site getHeight]))}]
    set wanted_site [expr {max($first, min($last, [pins::dbu $x] / $site_width))}]
    for {set distance 0} {$distance < 400} {incr distance} {
        foreach row_step [list 0 -1 1] {
            set row_index [expr {$wanted_row + $row_step}]
            if {$row_index < 0 || $row_index >= [llength $rows]} continue
            foreach site_index [list [expr {$wanted_site + $distance}] [expr {$wanted_site - $distance}]] {
                if {$site_index < $first || $site_index > $last} continue
                set free 1
                for {set index $site_index} {$index < $site_index + $width} {incr index} {
                    if {[info exists taken($row_index,$index)]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                for {set index $site_index} {$index < $site_index + $width} {incr index} {
                    set taken($row_index,$index) 1
                }
                set row [lindex $rows $row_index 1]
                $inst setOrient [$row getOrient]
                $inst setLocation [expr {$site_index * $site_width}] [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "pins::fix_near: no free site near $x $y for [$inst getName]"
}
