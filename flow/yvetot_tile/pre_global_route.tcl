source $::env(TILE_SETUP_TCL)

# LANE LAYERS

# Left to itself, the global router sends some lane wires across the tile on M2, whose higher
# resistance and extra vias cost a coef lane its setup slack at SS. It keeps a layer range
# per net only for clock nets, so the lane input nets, which cross the tile to the buffer at
# the output pin, are flagged CLOCK here to get the clock range (M4 and M5). The flag is
# lifted again after global routing.
set ::tile_lane_nets {}
foreach buffer [pins::feedthrough_buffers] {
    set net [[$buffer findITerm A] getNet]
    $net setSigType CLOCK
    lappend ::tile_lane_nets $net
}
utl::info FLW 940 "[llength $::tile_lane_nets] lane nets limited to M4 and M5."
