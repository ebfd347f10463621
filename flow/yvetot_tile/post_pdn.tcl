source $::env(TILE_SETUP_TCL)

tile::assert_supplies
