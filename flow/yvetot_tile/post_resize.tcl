source $::env(TILE_SETUP_TCL)

# SETUP REPAIR

# Repair setup on the global placement, before legalization; hold waits for the clock tree.
repair_timing_helper -setup
