source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/timing.tcl
load_design $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]

# LAYERS
# Signals stay at or below M7 and the clock starts on M4, so that M8 and M9 carry only supply.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
# Global routing stops with an error while any overflow remains.
pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# REPAIR AT GLOBAL ROUTE
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt
estimate_parasitics -global_routing
# Hold buffers go in first. Legalizing them moved cells up to 24 um in the top region, which
# cost setup 21 ps after setup had been repaired, so setup is repaired on the legal placement.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/5_1_congestion_hold.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -repair_tns 100
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
estimate_parasitics -global_routing
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    error "check_placement finds $violations violations"
}
report_corners "global route, repaired"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $::top_corners {
    set arrivals [tile_arrivals $corner]
    puts [format "%-5s tile clk arrivals at global route (ps): %s" $corner [join [lmap value $arrivals {format %.1f $value}] " "]]
}

# ANTENNAS
# The kit's LEF carries no antenna rules, so this is a count for the record.
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -iterations $::env(TOP_ANTENNA_ITERATIONS) -jumper_only
    check_antennas
}

# DETAILED ROUTE
source $::env(TOP_FLOW)/lane_guides.tcl
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
    -drc_report_iter_step 5 -verbose 1
puts "detailed route: [detailed_route_num_drvs] DRC violations"
write_db $build/5_2_route.odb
check_antennas -report_file $build/5_2_antennas.rpt
