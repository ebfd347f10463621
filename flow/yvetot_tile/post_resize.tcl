source $::env(TILE_SETUP_TCL)

# SETUP REPAIR

# Setup is repaired on the global placement, before legalization. Hold waits for the tree.
repair_timing_helper -setup
