source $::env(TILE_SETUP_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GCELLS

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

proc guide {net layer via lines_x first_x last_x lines_y first_y last_y {term 0}} {
    set x [lsort -integer [list $first_x $last_x]]
    set y [lsort -integer [list $first_y $last_y]]
    set box [odb::new_Rect [lindex $lines_x [lindex $x 0]] [lindex $lines_y [lindex $y 0]] \
        [lindex $lines_x [expr {[lindex $x 1] + 1}]] [lindex $lines_y [expr {[lindex $y 1] + 1}]]]
    set created [odb::dbGuide_create $net $layer $via $box 0]
    $created setIsConnectedToTerm $term
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LANE GUIDES

# Where M4 is full, the router still drops a few lanes to M2 despite the clock range, so every
# lane gets a guide of its own. It runs on M4 from the input pin along the pin's row, which
# holds the lane's own track, and at each load (the lane buffer at the output pin, and the tap
# buffer at the input pin where there is one) turns on M3 into the load's row and drops to it.
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer $tile::lane_layer]
foreach net $::tile_lane_nets {
    $net setSigType SIGNAL
    lassign [centre [[lindex [$net getBTerms] 0] getBBox]] x y
    set pin_x [cell_of $columns $x]
    set pin_y [cell_of $rows $y]
    foreach old [$net getGuides] {
        odb::dbGuide_destroy $old
    }
    guide $net $m4 $m4 $columns $pin_x $pin_x $rows $pin_y $pin_y 1
    foreach load [pins::loads $net] {
        lassign [centre [$load getBBox]] x y
        set load_x [cell_of $columns $x]
        set load_y [cell_of $rows $y]
        guide $net $m4 $m4 $columns $pin_x $load_x $rows $pin_y $pin_y
        guide $net $m3 $m4 $columns $load_x $load_x $rows $pin_y $pin_y
        guide $net $m3 $m3 $columns $load_x $load_x $rows $pin_y $load_y
        guide $net $m2 $m3 $columns $load_x $load_x $rows $load_y $load_y
        guide $net $m1 $m2 $columns $load_x $load_x $rows $load_y $load_y 1
    }
}
utl::info FLW 941 "[llength $::tile_lane_nets] lane nets guided along M4."
