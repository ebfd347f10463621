source $::env(TILE_SETUP_TCL)

# STRAIGHT LANE TRUNKS

# Guides alone left 77 of the lanes off M4 on route 5: the router moved a lane to another
# track of its GCell row where the taps and lane buffers at the edges crowd it, and a lane on
# a track next to a rail then jogs through M2 and M3 round the stack pad at every strap
# column. Every lane that a feedthrough buffer carries is therefore drawn here as one FIXED M4
# wire on its pin's track, from the pin to its farthest load, which the router keeps and
# routes around; it joins the loads to that wire from their own columns. The pins lie clear of
# the stack pads (floorplan.tcl, checked after the grid is built), so the wire is legal.
set block [ord::get_db_block]
set metal [[ord::get_db_tech] findLayer $tile::lane_layer]
set width [$metal getWidth]

set drawn 0
foreach buffer [pins::feedthrough_buffers] {
    # The net that spans the tile: the port's net to the far load.
    set best ""
    set widest -1
    foreach pin {A Y} {
        set net [[$buffer findITerm $pin] getNet]
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} continue
        set pin_box [$bterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($x - $pin_x) > $widest} {
                set widest [expr {abs($x - $pin_x)}]
                set best [list $net $pin_box $x]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 942 "[$buffer getName] has no port on either side."
    }
    lassign $best net pin_box far
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # The wire starts one wire width inside the pin, as the router's own would.
    if {[$pin_box xMax] < $far} {
        set from [expr {[$pin_box xMax] - $width}]
        set to $far
    } else {
        set from $far
        set to [expr {[$pin_box xMin] + $width}]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal FIXED
    $encoder addPoint $from $y
    $encoder addPoint $to $y
    $encoder end
    incr drawn
}
if {!$drawn} {
    utl::error FLW 942 "No straight lane to draw."
}
utl::info FLW 942 "$drawn straight lanes drawn as FIXED $tile::lane_layer wires from pin to far load."
