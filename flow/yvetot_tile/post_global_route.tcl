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
# lane gets a guide of its own. It climbs to M3 at the buffer, turns on M3 into the row of the
# pin and runs on M4 along that row, which holds the lane's own track, to the exit buffer.
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer $tile::lane_layer]
foreach net $::tile_lane_nets {
    $net setSigType SIGNAL
    lassign [centre [[pins::driver $net] getBBox]] x y
    set buffer_x [cell_of $columns $x]
    set buffer_y [cell_of $rows $y]
    lassign [centre [[lindex [pins::loads $net] 0] getBBox]] x y
    set pin_x [cell_of $columns $x]
    set pin_y [cell_of $rows $y]
    foreach old [$net getGuides] {
        odb::dbGuide_destroy $old
    }
    guide $net $m1 $m2 $columns $buffer_x $buffer_x $rows $buffer_y $buffer_y 1
    guide $net $m2 $m3 $columns $buffer_x $buffer_x $rows $buffer_y $buffer_y
    guide $net $m3 $m3 $columns $buffer_x $buffer_x $rows $buffer_y $pin_y
    guide $net $m3 $m4 $columns $buffer_x $buffer_x $rows $pin_y $pin_y
    guide $net $m4 $m4 $columns $buffer_x $pin_x $rows $pin_y $pin_y
    guide $net $m3 $m4 $columns $pin_x $pin_x $rows $pin_y $pin_y
    guide $net $m2 $m3 $columns $pin_x $pin_x $rows $pin_y $pin_y
    guide $net $m1 $m2 $columns $pin_x $pin_x $rows $pin_y $pin_y 1
}
utl::info FLW 941 "[llength $::tile_lane_nets] lane nets guided along M4."
