source $::env(TILE_SETUP_TCL)

# KEPT CELLS

# The lane buffers are instantiated on purpose, and the buffer removal that follows would
# take the feedthroughs out. The clock gates need no flag, since every ICG is a dont_use cell.
set kept 0
foreach inst [pins::feedthrough_buffers] {
    $inst setDoNotTouch 1
    incr kept
}
utl::info FLW 910 "$kept lane buffers kept."
