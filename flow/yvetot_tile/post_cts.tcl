source $::env(TILE_SETUP_TCL)

# TIMING AFTER THE TREE

# The port budgets count from the mean clock arrival, which the SDC finds only once the tree
# exists, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1

# REPAIR

# Routing took up to 14 ps from the tile's port paths after a repair to 15 ps, so setup is
# repaired with a margin here.
set ::env(SETUP_SLACK_MARGIN) 25
repair_timing_helper
detailed_placement
tile::global_connect
estimate_parasitics -placement

# CHECKS

tile::assert_legal
tile::assert_supplies
tile::assert_constrained

# REPORTS

tile::report_vt
tile::report_utilization
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
