source $::env(TOP_FLOW)/setup.tcl
load_design $build/3_place.odb
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# TILE CLOCK PINS
# Every tile takes clk on its west edge at mid-height, so the sixteen sinks lie on one line,
# one tile pitch apart, each just east of its channel.
set tiles [tiles_in_order]
set clock_y {}
foreach entry $tiles {
    set box [[[lindex $entry 1] findITerm clk] getBBox]
    lappend sink_x [pins::microns [$box xMin]]
    set clock_y [pins::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pitch [expr {[lindex $sink_x 1] - [lindex $sink_x 0]}]
set channel $::env(TOP_CHANNEL)
# Centre of channel n, the one west of tile n; channel 16 is east of tile 15.
proc channel_x {n} {
    global sink_x pitch channel
    return [expr {[lindex $sink_x 0] + $n * $pitch - $channel / 2}]
}

# BUFFERS
# A buffer is fixed in a channel row at clock height and joins no fence.
proc clock_buffer {name n input} {
    global block buffer_master clock_y
    set inst [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    scan::connect $inst A $input
    scan::connect $inst Y $output
    pins::fix_near $inst [expr {[channel_x $n] - [pins::microns [$buffer_master getWidth]] / 2}] $clock_y 0
    return $output
}

# TRUNK
# From the west pin the trunk runs along the middle of the block to channel 8, with a repeater
# every second channel. The stem to the middle is outside the balanced part of the tree.
set clock_net [[$block findBTerm clk] getNet]
set top_loads [lmap iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
}]
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
    }
}
set net $clock_net
foreach n {0 2 4 6 8} {
    set net [clock_buffer clock_trunk_$n $n $net]
}

# BALANCED TREE
# Each buffer sits midway between the two it drives, so both branches are equally long:
# channel 8 drives 4 and 12, these drive 2, 6, 10 and 14, and those drive the odd channels.
# The leaf in channel 2k+1 drives tiles 2k and 2k+1, whose pins are p - c/2 and c/2 away. The
# difference is made up on the route: the leaf net is a T whose stem runs west to the middle
# of tile 2k, so both branches are p/2 long.
set level(1) [list 8 $net]
set level(2) {}
foreach {n input} $level(1) {
    foreach child {4 12} {
        lappend level(2) $child [clock_buffer clock_tree_$child $child $input]
    }
}
set level(3) {}
foreach {n input} $level(2) {
    foreach child [list [expr {$n - 2}] [expr {$n + 2}]] {
        lappend level(3) $child [clock_buffer clock_tree_$child $child $input]
    }
}
set level(4) {}
foreach {n input} $level(3) {
    foreach child [list [expr {$n - 1}] [expr {$n + 1}]] {
        lappend level(4) $child [clock_buffer clock_leaf_$child $child $input]
    }
}
foreach {n input} $level(4) {
    foreach tile [list [expr {$n - 1}] $n] {
        scan::connect [lindex $tiles $tile 1] clk $input
    }
}

# TOP ROOT
# The top's own tree hangs from the leaf that feeds tile 0, through a root buffer in channel 0,
# as far from that leaf as tile 0's pin is. Its registers are then balanced to the tiles'
# internal insertion by the tree builder.
set top_root [clock_buffer clock_top_root 0 [lindex $level(4) 1]]
foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $top_root
}

# WIRES
# Trunk and tree run on M6 and M7 at double width and spacing.
create_ndr -name clock_double -spacing {M6 0.064 M7 0.064} -width {M6 0.064 M7 0.064}
foreach net [$block getNets] {
    if {[string match clock_* [$net getName]]} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}

# TOP TREE AND HCLK
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [list [$top_root getName] [[[$block findBTerm hclk] getNet] getName]] \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

write_db $build/4_clock.odb
