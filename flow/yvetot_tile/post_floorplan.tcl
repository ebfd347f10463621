source $::env(TILE_SETUP_TCL)

set block [ord::get_db_block]

# THRESHOLD VOLTAGE

# Synthesis reaches for SLVT wherever it can. The tile has slack to spare, so every SLVT
# cell goes back to LVT and repair brings back only what timing needs.
set folded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} lvt]} continue
    $inst swapMaster [[ord::get_db] findMaster $lvt]
    incr folded
}
utl::info FLW 911 "$folded SLVT cells folded to LVT."

# FEEDTHROUGHS

# Each lane buffer becomes an SLVT BUFx6f, since the RTL's BUFx4f misses 30 ps across the tile
# at SS. It is fixed at its output pin, so the wire across the tile is on the input port's net:
# the timing view keeps an input net's wire inside its arcs, but left out the wire behind an
# output pin's driver, 13 ps a tile when the buffer sat at the input pin. A port that also
# feeds the tile gets a tap buffer at the input pin, so the port meets buffers only and port
# buffering leaves it alone.
set feedthroughs [pins::feedthrough_buffers]
set taps {}
set lane_master [[ord::get_db] findMaster $tile::feedthrough_master]
foreach buffer $feedthroughs {
    $buffer setDoNotTouch 0
    $buffer swapMaster $lane_master
    $buffer setDoNotTouch 1
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    set port [[lindex [$in_net getBTerms] 0] getName]
    lassign [pins::where [[lindex [$out_net getBTerms] 0] getName]] x y
    pins::fix_near $buffer $x $y
    lassign [pins::where $port] x y
    set tap [pins::tap_local_loads $port $tile::tap_master $feedthroughs]
    if {$tap ne ""} {
        $tap setDoNotTouch 1
        pins::fix_near $tap $x $y
        lappend taps $tap
    }
    $in_net setDoNotTouch 1
    $out_net setDoNotTouch 1
}
utl::info FLW 912 "[llength $feedthroughs] lane buffers fixed at their output pins, [llength $taps] tap buffers."

# SCAN

# SE of every scan flop and TE of every clock gate hang on scan_en's tap, and on nothing else.
set enable_tap [$block findInst [string map {[ _ ] {}} "tap_$tile::scan_enable_port"]]
if {$enable_tap eq "NULL"} {
    utl::error FLW 913 "$tile::scan_enable_port has no tap buffer for the scan enables."
}
set enable_net [[$enable_tap findITerm Y] getNet]
set swapped [scan::swap_flops $enable_net $tile::synchronizer_pattern]
utl::info FLW 914 "$swapped flip-flops swapped for scan flip-flops."

# FENCES

# Bands hold their cells during global placement only. The free columns along the lane edges
# and the rows between bands take port buffers, lane buffers and unnamed glue.
set core [$block getCoreArea]
set west [expr {[$core xMin] + [pins::dbu $tile::edge_gap]}]
set east [expr {[$core xMax] - [pins::dbu $tile::edge_gap]}]
set members {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set band [tile::band_of [$inst getName]]
    if {$band eq ""} {
        set band [tile::band_by_neighbours $inst]
    }
    if {$band ne ""} {
        dict lappend members $band $inst
    }
}
foreach extent [tile::band_extents] {
    lassign $extent band low high
    set region [odb::dbRegion_create $block "band_$band"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $west [pins::dbu $low] $east [pins::dbu $high]
    set group [odb::dbGroup_create $region "band_$band"]
    foreach inst [dict get $members $band] {
        $group addInst $inst
    }
    utl::info FLW 915 [format "Band %-9s fences %5d cells." $band [llength [dict get $members $band]]]
}

tile::assert_constrained 1
