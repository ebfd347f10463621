source $::env(TILE_SETUP_TCL)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [pins::microns [$die dx]]
set die_height [pins::microns [$die dy]]
set core_west [pins::microns [$core xMin]]
set core_east [pins::microns [$core xMax]]
set core_south [pins::microns [$core yMin]]
set core_north [pins::microns [$core yMax]]

# OUTLINE

foreach {size step what} [list $die_width $tile::width_step "sites and M5 tracks" \
                              $die_height $tile::height_step "rows and M4 tracks"] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        utl::error FLW 901 "Tile outline $size um is off the grid of $what ($step um)."
    }
}
utl::info FLW 901 [format "Tile %.3f x %.3f um, core %.3f x %.3f um, %d rows." \
    $die_width $die_height [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] \
    [llength [$block getRows]]]

# BANDS

# Each band gets rows in proportion to its cell area, with flops at their scan twin's area.
set total 0.0
foreach {band patterns} $tile::bands {
    set area($band) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [tile::master_area $master]
    if {[regexp {^DFFHQN} [$master getName]]} {
        set cell_area [tile::master_area [[ord::get_db] findMaster [tile::scan_twin [$master getName]]]]
    }
    set total [expr {$total + $cell_area}]
    set band [tile::band_of [$inst getName]]
    if {$band ne ""} {
        set area($band) [expr {$area($band) + $cell_area}]
    }
}
set assigned 0.0
foreach {band patterns} $tile::bands {
    set assigned [expr {$assigned + $area($band)}]
}

set band_count [expr {[llength $tile::bands] / 2}]
set usable [expr {$core_north - $core_south - ($band_count - 1) * $tile::band_gap}]
set top $core_north
set extents {}
foreach {band patterns} $tile::bands {
    set height [tile::snap_near [expr {$usable * $area($band) / $assigned}] $tile::row]
    set bottom [expr {max($core_south, $top - $height)}]
    if {$band eq [lindex $tile::bands end-1]} {
        set bottom $core_south
    }
    lappend extents [list $band [format %.3f $bottom] [format %.3f $top]]
    utl::info FLW 902 [format "Band %-9s %7.2f to %7.2f um, %7.1f um2 of cells." $band $bottom $top $area($band)]
    set top [expr {$bottom - $tile::band_gap}]
}
odb::dbStringProperty_create $block tile_bands $extents
utl::info FLW 903 [format "%.1f of %.1f um2 assigned to bands by name." $assigned $total]

# EAST AND WEST PINS

set layer [[ord::get_db] getTech]
set track_count [expr {int(($die_height - $tile::m4_offset) / $tile::m4_pitch) + 1}]
proc track_y {track} {
    return [expr {$tile::m4_offset + $track * $tile::m4_pitch}]
}
proc track_of {y} {
    return [expr {round(($y - $tile::m4_offset) / $tile::m4_pitch)}]
}
array set taken {}

# Keep the corners free, as the north and south pins leave there.
for {set track 0} {[track_y $track] < $core_south + 1.0} {incr track} {
    set taken($track) 1
}
for {set track [expr {$track_count - 1}]} {[track_y $track] > $core_north - 1.0} {incr track -1} {
    set taken($track) 1
}

set middle [expr {($core_north + $core_south) / 2}]
set clock_track [track_of $middle]
set taken($clock_track) 1
pins::place $tile::clock_port west $tile::lane_layer [track_y $clock_track]

# Scan pins sit at the centres of the stripes that the segments are stitched from.
set segments [tile::segments]
set stripe [expr {($core_north - $core_south) / [llength $segments]}]
set index 0
foreach segment $segments {
    lassign $segment input output direction
    set track [lindex [pins::allocate $track_count taken 1 \
        [track_of [expr {$core_north - ($index + 0.5) * $stripe}]] 1] 0]
    set west [expr {$direction eq "east" ? $input : $output}]
    set east [expr {$direction eq "east" ? $output : $input}]
    pins::place $west west $tile::lane_layer [track_y $track]
    pins::place $east east $tile::lane_layer [track_y $track]
    incr index
}

# STRAIGHT LANES
# A lane that a feedthrough buffer carries from edge to edge runs on its pin's track the whole
# way (pre_detail_route.tcl draws it so), and that track passes a supply stack at every rail
# under every M5 strap. The stack's M4 pad covers the rail by half its height and is an end of
# line at both short sides, so a straight lane keeps its centre at least that half, the M4
# end-of-line distance and half an M4 wire off each rail (0.064 um). On route 5, where the
# pins ignored the rails, lanes 0.054 um off a rail jogged round the pads through M2 and M3 at
# the strap columns. post_pdn.tcl checks the clearance on the built grid.
set straight {}
foreach buffer [pins::feedthrough_buffers] {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach bterm [$net getBTerms] {
            dict set straight [$bterm getName] 1
        }
    }
}
set lane_metal [[ord::get_db_tech] findLayer $tile::lane_layer]
set tile::rail_clearance [expr {$tile::rail_pad / 2 + [pins::microns [$lane_metal getWidth]] / 2 \
    + max($tile::eol_within, [pins::microns [$lane_metal getSpacing]])}]
set tile::rail_origin $core_south
proc clear_of_rails {track} {
    set offset [expr {fmod([track_y $track] - $tile::rail_origin, $tile::row)}]
    return [expr {min($offset, $tile::row - $offset) >= $tile::rail_clearance - 1e-6}]
}
utl::info FLW 905 [format "%d pins of straight lanes keep %.3f um off the rails." \
    [dict size $straight] $tile::rail_clearance]

# The lanes of one band share its tracks bit by bit, so each lane centres on the band. Each
# pair takes the next free track going south whose neighbours are free too, and a straight
# lane only one clear of the rails; a first pass from the centre measures the span.
proc band_slots {pairs start commit} {
    upvar taken taken track_count track_count straight straight
    set slots {}
    set track $start
    foreach pair $pairs {
        lassign $pair west east
        set needs_clear [expr {[dict exists $straight $west] || [dict exists $straight $east]}]
        while {1} {
            if {$track < 0} {
                utl::error FLW 904 "The west and east edges are full below the band of $west."
            }
            if {![info exists taken($track)] && ![info exists taken([expr {$track - 1}])] \
                    && ![info exists taken([expr {$track + 1}])] \
                    && (!$needs_clear || [clear_of_rails $track])} {
                break
            }
            incr track -1
        }
        lappend slots $track
        if {$commit} {
            set taken($track) 1
        }
        incr track [expr {-$tile::pin_pitch}]
    }
    return $slots
}

proc place_band {lanes centre} {
    upvar taken taken track_count track_count straight straight
    set groups {}
    foreach {west_bus east_bus} $lanes {
        set west_bits [pins::bus $west_bus]
        set east_bits [pins::bus $east_bus]
        if {[llength $west_bits] != [llength $east_bits]} {
            utl::error FLW 904 "$west_bus and $east_bus differ in width."
        }
        lappend groups [lmap west $west_bits east $east_bits {list $west $east}]
    }
    set pairs {}
    set longest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
    for {set index 0} {$index < $longest} {incr index} {
        foreach group $groups {
            if {$index < [llength $group]} {
                lappend pairs [lindex $group $index]
            }
        }
    }
    set trial [band_slots $pairs [track_of $centre] 0]
    set span [expr {[lindex $trial 0] - [lindex $trial end]}]
    set start [expr {min($track_count - 2, [track_of $centre] + $span / 2)}]
    foreach pair $pairs track [band_slots $pairs $start 1] {
        lassign $pair west east
        pins::place $west west $tile::lane_layer [track_y $track]
        pins::place $east east $tile::lane_layer [track_y $track]
    }
}

lassign $tile::centre_pairs west east
place_band [list $west $east] [expr {$middle + 2 * $tile::m4_pitch}]

foreach {band patterns} $tile::bands {
    set lanes {}
    foreach {west east lane_band} $tile::lanes {
        if {$lane_band eq $band} {
            lappend lanes $west $east
        }
    }
    if {![llength $lanes]} continue
    lassign [tile::band_range $band] low high
    place_band $lanes [expr {($low + $high) / 2}]
}

# NORTH AND SOUTH PINS

# Samples and decisions run west to east in symbol order on M5, clear of the power straps.
set straps [tile::strap_spans $core_west $core_east]
proc free_x {x straps} {
    foreach span $straps {
        lassign $span left right
        if {$x > $left - 0.1 && $x < $right + 0.1} {
            return 0
        }
    }
    return 1
}

foreach {bus side} [list $tile::north_bus north $tile::south_bus south] {
    set bits [pins::bus $bus]
    set count [llength $bits]
    set used {}
    set index 0
    foreach bit $bits {
        set target [expr {$core_west + ($index + 0.5) * ($core_east - $core_west) / $count}]
        set track [expr {round(($target - $tile::m5_offset) / $tile::m5_pitch)}]
        for {set step 0} {1} {incr step} {
            set candidate [expr {$track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
            set x [expr {$tile::m5_offset + $candidate * $tile::m5_pitch}]
            if {$candidate ni $used && [free_x $x $straps] && $x > $core_west && $x < $core_east} {
                break
            }
        }
        lappend used $candidate
        pins::place $bit $side $tile::edge_layer $x
        incr index
    }
}
