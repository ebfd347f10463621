source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TILE_SETUP_TCL)
load_design $::env(TILE_REPORT_DB) 3_place.sdc
estimate_parasitics -placement

# TIMING

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay max -digits 1 -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {slew cap fanout}
report_checks -path_delay max -digits 1 -from [all_inputs] -to [all_outputs] -fields {slew cap fanout}
report_checks -path_delay max -digits 1 -from [all_registers -clock_pins] -to [all_outputs] -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -group_path_count 5 -format end
tile::report_vt
tile::report_utilization

# PICTURES

set height [pins::microns [[[ord::get_db_block] getDieArea] dy]]
set plain {{Nets/Signal} false}
foreach {name map scale} {
    placed      ""                                  1600
    density     "Heat Maps/Placement Density"       1600
    congestion  "Heat Maps/Estimated Congestion (RUDY)" 1600
    small       "Heat Maps/Placement Density"       400
} {
    set options [list -display_option $plain]
    if {$map ne ""} {
        lappend options -display_option [list $map true]
    }
    save_image -resolution [expr {$height / $scale}] {*}$options \
        $::env(TILE_IMAGE_DIR)/yvetot_tile_$name.png
}
