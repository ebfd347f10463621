set build $::env(TOP_BUILD)
set platform $::env(TOP_PLATFORM)
source $platform/liberty_suppressions.tcl
foreach library [lsort [glob flow/lib/*.tcl]] {
    source $library
}
set_thread_count $::env(TOP_THREADS)

# LIBRARIES
# Stages repair at the slow and fast corners. A script that sets top_corners first can add typical.
if {![info exists ::top_corners]} {
    set ::top_corners {slow fast}
}
define_corners {*}$::top_corners
foreach corner $::top_corners {
    foreach library $::env(TOP_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $::env(TOP_VIEWS)/yvetot_tile_$corner.lib
}

# DESIGN
proc load_design {input} {
    global platform
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        foreach lef $::env(TOP_LEFS) {
            read_lef $lef
        }
        read_lef $::env(TOP_TILE_LEF)
        read_verilog $input
        link_design yvetot_eq
    }

    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid checks.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::env(TOP_DONT_USE)
}

# Tiles as {index instance} in symbol order. Tile n takes rx_data[18n] on sample_in[0].
proc tiles_in_order {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "yvetot_tile"} continue
        set net [[$inst findITerm {sample_in[0]}] getNet]
        if {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver [pins::driver $net]
            if {$driver ne "NULL" && [pins::is_buffer [$driver getInst]]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        set port [expr {$net eq "NULL" ? "" : [lindex [$net getBTerms] 0]}]
        if {$port eq "" || ![regexp {^rx_data\[(\d+)\]$} [$port getName] -> bit]} {
            error "[$inst getName]: sample_in\[0\] is not driven from rx_data, straight or through its port buffer"
        }
        lappend tiles [list [expr {$bit / 18}] $inst]
    }
    return [lsort -integer -index 0 $tiles]
}

# TOP REGION MEMBERS
# Cells that repair or the clock tree add join no group, and the legalizer keeps such cells out
# of the top region: route G's hold and setup buffers landed up to 24 um away in channel 0, past
# the paths they were meant to mend. Each one placed inside the region joins it before legalizing.
proc join_top_region {} {
    set block [ord::get_db_block]
    set region [$block findRegion top_region]
    set group [$block findGroup top_logic]
    if {$region eq "NULL" || $group eq "NULL"} {
        error "the database has no top_region with its top_logic group"
    }
    set box [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        $group addInst $inst
        incr joined
    }
    puts "top region: $joined added cells join it"
}

proc legalize {} {
    join_top_region
    detailed_placement
}
