source $::env(TILE_SETUP_TCL)

# STRAIGHT LANES FIRST

# Guides alone left 77 of the lanes off M4 on route 5: the detailed router moved a lane to
# another track of its GCell row where the taps and lane buffers at the edges crowd it, and a
# lane on a track next to a rail then jogs through M2 and M3 round the stack pad at every
# strap column. The straight lanes are therefore routed before anything else, in a process of
# their own on this database with every other signal net removed (lanes_route.tcl), so that
# each runs on its pin's track, which floorplan.tcl keeps clear of the stack pads. Their wires
# are copied here as FIXED, and the flow's own detailed route routes the rest round them: the
# router leaves a net alone that already has a wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set lanes {}
foreach buffer [pins::feedthrough_buffers] {
    set net [[$buffer findITerm A] getNet]
    if {![llength [$net getBTerms]]} {
        utl::error FLW 942 "The input net of [$buffer getName] reaches no port."
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 942 "[$net getName] is routed before the lanes."
    }
    dict set lanes [$net getName] $net
}
if {![dict size $lanes]} {
    utl::error FLW 942 "No straight lane to route."
}

set output $::env(RESULTS_DIR)/5_2_lanes.txt
file delete $output
set ::env(LANES_INPUT) $::env(RESULTS_DIR)/5_1_grt.odb
set ::env(LANES_OUTPUT) $output
set ::env(LANES_DRC) $::env(REPORTS_DIR)/5_route_lanes_drc.rpt
set log $::env(LOG_DIR)/5_2_lanes.log
if {[catch {exec openroad -exit -no_init -threads $::env(NUM_CORES) \
        $tile::flow_dir/lanes_route.tcl > $log 2>@1} message]} {
    utl::error FLW 942 "Routing the lanes alone failed (see [file tail $log]): $message"
}

# COPY
set file [open $output]
set copied 0
set encoder [odb::dbWireEncoder]
set net ""
while {[gets $file line] >= 0} {
    set arguments [lassign $line opcode]
    switch -- $opcode {
        NET {
            set name [lindex $arguments 0]
            if {![dict exists $lanes $name]} {
                utl::error FLW 942 "$name in [file tail $output] is no straight lane."
            }
            set net [dict get $lanes $name]
            $encoder begin [odb::dbWire_create $net]
            set ids {}
        }
        PATH {
            $encoder newPath [$tech findLayer [lindex $arguments 0]] FIXED
        }
        JUNCTION {
            $encoder newPath [dict get $ids [lindex $arguments 0]] FIXED
        }
        SHORT {
            lassign $arguments junction layer
            $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] FIXED
        }
        POINT {
            lassign $arguments id x y
            dict set ids $id [$encoder addPoint $x $y]
        }
        POINT_EXT {
            lassign $arguments id x y extension
            dict set ids $id [$encoder addPoint $x $y $extension]
        }
        TECH_VIA {
            lassign $arguments id via
            dict set ids $id [$encoder addTechVia [$tech findVia $via]]
        }
        VIA {
            lassign $arguments id via
            dict set ids $id [$encoder addVia [$block findVia $via]]
        }
        RECT {
            lassign $arguments id x0 y0 x1 y1
            dict set ids $id [$encoder addRect $x0 $y0 $x1 $y1]
        }
        END {
            $encoder end
            incr copied
            dict unset lanes $name
        }
        default {
            utl::error FLW 942 "Unknown line in [file tail $output]: $line"
        }
    }
}
close $file
if {[dict size $lanes]} {
    utl::error FLW 942 "[dict size $lanes] straight lanes have no wire: [lrange [dict keys $lanes] 0 4]"
}
utl::info FLW 942 "$copied straight lanes routed alone and kept as FIXED wires; the other nets follow."
