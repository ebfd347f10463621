# The west pin of coef_west_in[0] moves to the M4 track nearest its nearest rail, where the
# M4 pad of every supply stack on that rail comes within the M4 spacing of it.
set block [ord::get_db_block]
set south [pins::microns [[$block getCoreArea] yMin]]
lassign [pins::where {coef_west_in[0]}] x y
set rail [expr {$south + round(($y - $south) / $tile::row) * $tile::row}]
set track [expr {round(($rail - $tile::m4_offset) / $tile::m4_pitch)}]
pins::place {coef_west_in[0]} west $tile::lane_layer [expr {$tile::m4_offset + $track * $tile::m4_pitch}]
puts [format "coef_west_in\[0\] moved from y %.3f to %.3f um, rail at %.3f um" $y \
    [lindex [pins::where {coef_west_in[0]}] 1] $rail]
