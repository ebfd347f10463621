source $::env(TILE_SETUP_TCL)

tile::assert_supplies
tile::assert_lane_clearance
