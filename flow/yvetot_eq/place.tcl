source $::env(TOP_FLOW)/setup.tcl
load_design $build/2_2_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
# A name in the SDC that matches nothing only warns in OpenSTA, so the flow stops on it here.
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|matched nothing|no .* matches)} $line]} {
        error "the SDC names an object that does not exist: $line"
    }
}

# TIES
# One tie per tile pin, beside the pin, so no constant crosses the block.
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L

# SAMPLE AND DECISION NETS
# Samples and decisions meet the tile pins straight across the margin, so neither placement
# nor port buffering may put a cell on them.
foreach port [$block getBTerms] {
    if {[string match {rx_data\[*} [$port getName]] || [string match {dec_data\[*} [$port getName]]} {
        [$port getNet] setDoNotTouch 1
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

# SCAN CHAINS
# The top's flops join the sixteen chains behind tile 0, where each chain has come back west.
# Chain c takes stripe c of the flops, north first, from scan_west_out[c] of tile 0, which sits
# at that stripe's height, to scan_out[c]. scan_in meets tile 0 straight, as in the RTL, so every
# tile input keeps its RTL function and only the scan outputs change. The clk flops come first,
# after the tile's own lockup latch, then the hclk flops, and a lockup latch closes each domain.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [pins::driver $net]
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
proc lockup {net tail name} {
    set latch [scan::new_inst DLLx1_ASAP7_75t_L $name]
    set output [scan::new_net ${name}_q]
    scan::connect $latch D $net
    scan::connect $latch CLK [[$tail findITerm CLK] getNet]
    scan::connect $latch Q $output
    scan::place_at $latch {*}[scan::centre $tail]
    return $latch
}

set flops [lmap entry [lsort -integer -decreasing -index 0 [lmap inst [scan::flops] {
    list [lindex [scan::centre $inst] 1] $inst
}]] {lindex $entry 1}]
set total [llength $flops]
set first_tile [lindex [tiles_in_order] 0 1]
for {set chain 0} {$chain < 16} {incr chain} {
    # The chain ends on whatever tile 0's scan output drives now: the port's net.
    set tile_pin [$first_tile findITerm "scan_west_out\[$chain\]"]
    set port_net [$tile_pin getNet]
    $tile_pin disconnect
    set previous [scan::new_net "scan_return_$chain"]
    $tile_pin connect $previous

    set stripe [lrange $flops [expr {$chain * $total / 16}] [expr {($chain + 1) * $total / 16 - 1}]]
    set host {}
    set compute {}
    foreach inst [scan::snake $stripe west [pins::dbu 2]] {
        if {[clock_source $inst] eq "hclk"} {
            lappend host $inst
        } else {
            lappend compute $inst
        }
    }
    set latch ""
    foreach group [list $compute $host] tag {compute host} {
        if {![llength $group]} continue
        foreach inst $group {
            scan::connect $inst SI $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [scan::new_net "[$inst getName]_qn"]
                scan::connect $inst QN $previous
            }
        }
        set latch [lockup $previous [lindex $group end] "scan_lockup_${tag}_$chain"]
        set previous [[$latch findITerm Q] getNet]
    }
    # The last latch drives the port in place of its own net.
    scan::connect $latch Q $port_net
    odb::dbNet_destroy $previous
    puts [format "chain %2d: %3d clk and %3d hclk flops" $chain [llength $compute] [llength $host]]
}

# Only now is every scan input driven, so unconstrained endpoints are looked for here.
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
    error "check_setup finds unconstrained or unclocked logic"
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# LEGALITY AND SUPPLIES
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    error "check_placement finds $violations violations"
}
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/3_place_$net.rpt
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_place.odb
