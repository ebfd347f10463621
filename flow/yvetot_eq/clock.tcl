# Typical is loaded too, so the log gives the tile arrivals at all three corners.
set ::top_corners {slow typical fast}
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/timing.tcl
load_design $build/3_place.odb
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]

# TILE CLOCK PINS
# Every tile takes clk on its west edge at mid-height, so the sixteen sinks lie on one line,
# one tile pitch apart, each just east of its channel.
# The SDC keeps a list of its own under the name tiles.
set tile_order [tiles_in_order]
set clock_y {}
foreach entry $tile_order {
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
# A buffer is fixed in the row segment nearest clock height that holds it at the channel's
# centre, clear of the taps at the segment ends, and joins no fence. Rows are cut at every tile,
# so a segment is found by its extent and not by its index.
set fixed_boxes {}
proc fix_in_channel {inst x y} {
    global block fixed_boxes
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set clearance [pins::dbu 1.0]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + (([pins::dbu $x] - $width / 2 - [$box xMin]) / $site) * $site}]
        if {$left < [$box xMin] + $clearance || $left + $width > [$box xMax] - $clearance} continue
        set distance [expr {abs([$box yMin] + [$box dy] / 2 - [pins::dbu $y])}]
        lappend candidates [list $distance $left [$box yMin] [$row getOrient]]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance left bottom orient
        set free 1
        foreach taken $fixed_boxes {
            lassign $taken x0 y0 x1 y1
            if {$left < $x1 && $left + $width > $x0 && $bottom < $y1 && $bottom + $height > $y0} {
                set free 0
                break
            }
        }
        if {!$free} continue
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend fixed_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
        return
    }
    error "no free site for [$inst getName] near $x $y"
}

# global_connect skips dont_touch cells, so each buffer is put on the supplies here.
proc connect_supplies {inst} {
    global block
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
}

set tree_nets {}
proc clock_buffer {name n input {master ""}} {
    global block buffer_master clock_y tree_nets
    if {$master eq ""} {
        set master $buffer_master
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    scan::connect $inst A $input
    scan::connect $inst Y $output
    fix_in_channel $inst [channel_x $n] $clock_y
    connect_supplies $inst
    $inst setDoNotTouch 1
    lappend tree_nets $output
    return $output
}

# TRUNK
# From the west pin the trunk runs along the middle of the block to channel 8, with a repeater
# in channels 0 and 4: each drives a quarter of the die on double-width M6, where a repeater in
# every second channel (the first trial) cost a buffer's delay for each 98 um and put the tile
# pins 500 ps from the block pin at SS. The stem to the middle is outside the balanced part of
# the tree.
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
lappend tree_nets $clock_net
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set net $clock_net
foreach n {0 4 8} {
    set net [clock_buffer clock_trunk_$n $n $net $trunk_master]
}

# BALANCED TREE
# Each buffer sits midway between the two it drives, so both branches are equally long:
# channel 8 drives 4 and 12, these drive 2, 6, 10 and 14, and those drive the odd channels.
# The leaf in channel 2k+1 drives tiles 2k and 2k+1. The second level drives 98 um each way
# and gets the trunk's buffer; the shorter levels get the tree's.
set level(1) [list 8 $net]
set level(2) {}
foreach {n input} $level(1) {
    foreach child {4 12} {
        lappend level(2) $child [clock_buffer clock_tree_$child $child $input $trunk_master]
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
        scan::connect [lindex $tile_order $tile 1] clk $input
    }
}

# TOP ROOT
# The top's own tree hangs from the third level, beside the two leaves of channels 1 and 3,
# through a root buffer in channel 2 next to that level's buffer. From the leaf itself, as in
# the first trial, the top's registers came 90 ps after the tile pins at FF, and the decisions
# that tile 15 drives out of the block missed hold by 16 ps: the top's tree is one level
# deeper than a tile's. A root in channel 0 put 98 um more wire on the branch of tiles 0 to 3.
set top_tap [lindex $level(3) 1]
set top_root [clock_buffer clock_top_root 2 $top_tap]
foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $top_root
}
puts "[llength $tree_nets] trunk and tree nets, [llength $top_loads] top loads on the root"

# WIRES
# Trunk and tree run on M6 and M7 at triple width and double spacing. The deck forbids a jog
# of an even multiple of the minimum width, which double width gave 22 times on M6.
create_ndr -name clock_double -spacing {M6 0.064 M7 0.064} -width {M6 0.096 M7 0.096}
foreach net $tree_nets {
    assign_ndr -ndr clock_double -net [$net getName]
    if {$net ne $top_root} {
        $net setDoNotTouch 1
    }
}

# TOP TREE AND HCLK
# The tree builder gets the top root, the gated nets behind the top's clock gates and hclk, so
# the trunk and the tiles' branches stay as built. The gates hang on the root's tree beside the
# plain registers, because their enables come from those registers.
read_sdc $::env(TOP_SDC)
set clock_nets [list [$top_root getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The tree's wires are estimated on M6, where the trunk and branches run.
set_wire_rc -clock -layer M6
# The net list is read as words, and Tcl's braces around escaped names would stay in them.
# Leaves take at most 12 sinks. With the default 20, a BUFx12f leaf drove 25 flops and a
# dummy load over 23 fF on route D, and its pins reached 65.6 ps of slew at TT against 60.
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $::env(TOP_CLOCK_BUFFER) \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 12 -apply_ndr none

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# BALANCE AGAINST THE TILES
# The port budgets count from the top's registers, and the tiles launch and capture at the
# ports, so the top's registers must arrive with the tiles' registers: a tile register sees its
# tile's clk pin plus the mean latency inside the tile, which its view keeps beside it. The
# top's tree is shorter, so delay buffers go in ahead of the top root, one at a time, while the
# top's mean stays more than TOP_BALANCE_TOLERANCE early at SS. Balancing on the port hold
# slacks, as the first trials did, carried every top register 50 to 80 ps past the tiles'.
proc tile_register_mean {corner} {
    set file [open $::env(TOP_VIEWS)/yvetot_tile_$corner.latency]
    set inside [string trim [read $file]]
    close $file
    set arrivals [tile_arrivals $corner]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside}]
}
proc balance_gap {corner} {
    read_sdc $::env(TOP_SDC)
    estimate_parasitics -placement
    return [expr {[tile_register_mean $corner] - [mean_clock_arrival clk $corner]}]
}
set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]
set gap [balance_gap slow]
puts [format "SS: tile registers %.1f ps after the top's registers" $gap]
set delays 0
while {$gap > $::env(TOP_BALANCE_TOLERANCE)} {
    if {$delays == 8} {
        error "the top's registers still [format %.1f $gap] ps ahead of the tiles' after 8 delay buffers"
    }
    set root [$block findInst clock_top_root]
    set root_input [$root findITerm A]
    set input_net [$root_input getNet]
    set name clock_top_delay_$delays
    set delay [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    # Trunk nets and buffers are dont_touch, so the flag is lifted for the edit.
    $root setDoNotTouch 0
    $input_net setDoNotTouch 0
    $root_input disconnect
    $root_input connect $output
    scan::connect $delay A $input_net
    scan::connect $delay Y $output
    fix_in_channel $delay [channel_x 2] $clock_y
    connect_supplies $delay
    foreach object [list $root $input_net $output $delay] {
        $object setDoNotTouch 1
    }
    assign_ndr -ndr clock_double -net [$output getName]
    lappend tree_nets $output
    incr delays
    set gap [balance_gap slow]
    puts [format "delay buffer %d: SS tile registers %.1f ps after the top's registers" $delays $gap]
}
foreach corner $::top_corners {
    puts [format "%d delay buffers ahead of the top root; %s: tile registers %.1f ps after the top's" \
        $delays $corner [balance_gap $corner]]
}

# HCLK AGAINST CLK
# In shift the tester pulses both clocks together and every chain crosses between them, so
# hclk must reach the top's registers with clk. Its own tree is far shorter than the way to
# clk's top root, so delay buffers go in at the hclk pin, as many at a time as the last
# buffers' delay says the gap needs. A buffer chain speeds up more than clk's long wires at FF,
# so the chain is then lengthened until the mean of the SS and FF gaps is within
# TOP_BALANCE_TOLERANCE, which leaves hclk about as late at SS as it is early at FF.
# The gaps are measured with the clock wires' extracted figures (TOP_CLOCK_WIRE_RES and
# TOP_CLOCK_WIRE_CAP) in place of the platform's M6 figures, which give clk's double-spaced
# trunk 1.75 times its extracted capacitance and put clk's registers 80 ps late at SS against
# hclk's short chain.
proc hclk_gap {corner} {
    read_sdc $::env(TOP_SDC)
    set_wire_rc -clock -resistance $::env(TOP_CLOCK_WIRE_RES) -capacitance $::env(TOP_CLOCK_WIRE_CAP)
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival hclk $corner]}]
    set_wire_rc -clock -layer M6
    return $gap
}
proc hclk_delay {index} {
    global block delay_master tree_nets
    set port_net [[$block findBTerm hclk] getNet]
    set name hclk_delay_$index
    set delay [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    scan::connect $delay A $port_net
    scan::connect $delay Y $output
    fix_in_channel $delay [channel_x 0] [lindex [pins::where hclk] 1]
    connect_supplies $delay
    lappend tree_nets $output
}
set hclk_delays 0
set gap [hclk_gap slow]
puts [format "SS: top clk registers %.1f ps after the hclk registers" $gap]
set step 30.0
while {$gap > $::env(TOP_BALANCE_TOLERANCE)} {
    set count [expr {max(1, int(($gap - $::env(TOP_BALANCE_TOLERANCE)) / $step))}]
    if {$hclk_delays + $count > 60} {
        error "hclk still [format %.1f $gap] ps ahead of clk with $hclk_delays delay buffers"
    }
    for {set index 0} {$index < $count} {incr index} {
        hclk_delay $hclk_delays
        incr hclk_delays
    }
    set previous $gap
    set gap [hclk_gap slow]
    set step [expr {max(5.0, ($previous - $gap) / $count)}]
    puts [format "%d hclk delay buffers: SS gap %.1f ps, %.1f ps a buffer" $hclk_delays $gap $step]
}
while {([hclk_gap slow] + [hclk_gap fast]) / 2 > $::env(TOP_BALANCE_TOLERANCE)} {
    if {$hclk_delays >= 60} {
        error "hclk still early at FF with $hclk_delays delay buffers"
    }
    hclk_delay $hclk_delays
    incr hclk_delays
}
# The next buffer takes over the pin's loads, so the chain is kept from repair only once built.
for {set index 0} {$index < $hclk_delays} {incr index} {
    [$block findInst hclk_delay_$index] setDoNotTouch 1
}
foreach corner $::top_corners {
    puts [format "%d delay buffers at the hclk pin; %s: top clk registers %.1f ps after the hclk registers" \
        $hclk_delays $corner [hclk_gap $corner]]
}
# The rest of the stage estimates clock wires on M6 again, as the tree builder did.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
# TILE PIN ARRIVALS
foreach corner $::top_corners {
    set arrivals [tile_arrivals $corner]
    puts [format "%-5s tile clk arrivals (ps): %s" $corner [join [lmap value $arrivals {format %.1f $value}] " "]]
    puts [format "%-5s latest %.1f, spread %.1f, top registers mean %.1f" $corner \
        [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
        [mean_clock_arrival clk $corner]]
}
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# REPAIR
write_db $build/4_cts_debug.odb
report_corners "clock tree"
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(TOP_HOLD_MARGIN) -repair_tns 100
legalize
optimize_mirroring
estimate_parasitics -placement

# LEGALITY
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    error "check_placement finds $violations violations"
}
global_connect

# REPORTS
report_corners "clock tree, repaired"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/4_cts.odb
