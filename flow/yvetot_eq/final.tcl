source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/timing.tcl
load_design $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]

# DATABASE AND NETLIST
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
# Taps, fillers and decaps have no function, and the tile stays a black box.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
# Extraction leaves a capacitance table in the working folder.
file delete yvetot_eq.totCap
foreach corner $::top_corners {
    read_spef -corner $corner $build/6_final.spef
}

# REPORTS
report_corners "extracted"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# GRID
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/6_final_$net.rpt
}
