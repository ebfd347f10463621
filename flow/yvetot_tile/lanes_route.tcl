# Detailed routing of the straight lanes alone, run by pre_detail_route.tcl in a process of its
# own: it reads the global route database (LANES_INPUT), removes every other signal net, routes
# the lanes and writes their wires to LANES_OUTPUT as the wire decoder reads them, one opcode
# a line. The other nets are removed rather than set aside, because the router stops with a
# segmentation fault writing the access points of a special net's pins.
source $::env(TILE_SETUP_TCL)

read_db $::env(LANES_INPUT)
set block [ord::get_db_block]

set lanes {}
foreach buffer [pins::feedthrough_buffers] {
    set net [[$buffer findITerm A] getNet]
    dict set lanes [$net getName] $net
}
if {![dict size $lanes]} {
    utl::error FLW 943 "No straight lane to route."
}
# This database is thrown away, so the lanes' dont_touch marks may go with the other nets.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $lanes [$net getName]]} continue
    odb::dbNet_destroy $net
    incr removed
}
utl::info FLW 943 "[dict size $lanes] straight lanes to route, $removed other nets removed."

# Alone, the lanes still moved to free tracks of their GCell rows to make room for one
# another's drops at the edges (40 of 146 left M4 so in the first trial of this pass). Every
# M4 track that carries no straight lane is therefore blocked across the tile here, so each
# lane can only run on its own track and drop to its loads from their columns.
set tech [ord::get_db_tech]
set metal [$tech findLayer $tile::lane_layer]
set half [expr {[$metal getWidth] / 2}]
set die [$block getDieArea]
set own {}
dict for {name net} $lanes {
    set box [[lindex [$net getBTerms] 0] getBBox]
    dict set own [expr {([$box yMin] + [$box yMax]) / 2}] 1
}
lassign [[$block findTrackGrid $metal] getGridPatternY 0] origin count step
set blocked 0
for {set index 0} {$index < $count} {incr index} {
    set y [expr {$origin + $index * $step}]
    if {[dict exists $own $y]} continue
    odb::dbObstruction_create $block $metal [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
    incr blocked
}
if {[dict size $own] != [dict size $lanes]} {
    utl::error FLW 943 "[dict size $lanes] straight lanes share [dict size $own] tracks."
}
utl::info FLW 943 "$blocked other $tile::lane_layer tracks blocked for the lanes' own pass."

detailed_route -output_drc $::env(LANES_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    utl::error FLW 943 "The lanes alone leave $violations routing violations."
}

set file [open $::env(LANES_OUTPUT) w]
set decoder [odb::dbWireDecoder]
dict for {name net} $lanes {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 943 "$name was not routed."
    }
    puts $file [list NET $name]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            puts $file [list END]
            break
        } elseif {$opcode == $odb::dbWireDecoder_PATH} {
            puts $file [list PATH [[$decoder getLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            puts $file [list JUNCTION [$decoder getJunctionValue]]
        } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
            puts $file [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            puts $file [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            puts $file [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            puts $file [list TECH_VIA [$decoder getJunctionId] [[$decoder getTechVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            puts $file [list VIA [$decoder getJunctionId] [[$decoder getVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # The decoder's own rectangle call takes output arguments that Tcl cannot give, so
            # the four offsets are read from the wire's data after the opcode.
            set id [$decoder getJunctionId]
            puts $file [list RECT $id {*}[lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}]]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM} {
            # Connectivity notes; the wire's shapes carry the connection.
        } else {
            utl::error FLW 943 "$name: wire opcode $opcode is not copied."
        }
    }
}
close $file
utl::info FLW 943 "[dict size $lanes] lane wires written to [file tail $::env(LANES_OUTPUT)]."
if {[info exists ::env(LANES_DB)]} {
    write_db $::env(LANES_DB)
}
