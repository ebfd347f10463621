source $::env(TILE_SETUP_TCL)

# CHECKS

# Repair adds cells after the last connection pass.
tile::global_connect

tile::assert_legal
tile::assert_supplies
tile::assert_constrained

# REPORTS

tile::report_vt
tile::report_utilization
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
