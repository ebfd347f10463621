set ::top_corners {slow typical fast}
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/timing.tcl
load_design $::env(CHECK_DB)
if {[info exists ::env(CHECK_FAULT)]} {
    puts "fault planted by $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# PARASITICS
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner $::top_corners {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
    puts "parasitics from $::env(CHECK_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# TILE PIN ARRIVALS
# Latest rising arrival, derates included, from the block's clk pin to each tile's clk pin.
set limit $::env(TOP_CLOCK_LIMIT)
set match $::env(TOP_CLOCK_MATCH)
set tiles [tiles_in_order]
if {[llength $tiles] != 16} {
    error "[llength $tiles] tiles found, 16 expected"
}
set failures 0
puts [format "%-5s %s" tile [join $::top_corners "    "]]
foreach entry $tiles {
    lassign $entry index inst
    set row [format "%-5d" $index]
    foreach corner $::top_corners {
        set arrival [clock_arrival [get_pins [$inst getName]/clk] clk $corner]
        lappend arrivals($corner) $arrival
        append row [format " %7.1f" $arrival]
    }
    puts $row
}
foreach corner $::top_corners {
    set latest [tcl::mathfunc::max {*}$arrivals($corner)]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals($corner)]}]
    if {$latest > $limit} {
        puts [format "FAIL limit: tile clk arrives at %.1f ps at %s, over %s ps" $latest $corner $limit]
        incr failures
    }
    if {$spread > $match} {
        puts [format "FAIL match: tile clk arrivals spread over %.1f ps at %s, over %s ps" $spread $corner $match]
        incr failures
    }
    puts [format "%-7s latest %.1f ps, spread %.1f ps" $corner $latest $spread]
}

# BLOCK LATENCY
foreach corner $::top_corners {
    puts [format "%-7s top registers: clk mean %.1f ps, hclk mean %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival hclk $corner]]
}
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

if {$failures} {
    puts "FAIL $failures clock arrival checks failed"
    exit 1
}
puts "PASS tile clk arrivals within $limit ps and matched within $match ps at every corner"
