source $::env(TOP_FLOW)/setup.tcl
load_design $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_FAULT)]} {
    puts "fault planted by $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

# Shapes of a routed net as {layer via xMin yMin xMax yMax}, in DBU.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set shapes {}
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            # A via shape has no layer of its own.
            if {[$shape isVia]} {
                set name via
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# A straight net has no via and lies on one layer along one track.
proc straightness {net layer} {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        return "not routed"
    }
    set horizontal [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set across {}
    foreach shape $shapes {
        lassign $shape shape_layer via x0 y0 x1 y1
        if {$via} {
            return "has a via"
        }
        if {$shape_layer ne $layer} {
            return "runs on $shape_layer"
        }
        lappend across [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
    if {[llength [lsort -unique $across]] > 1} {
        return "is bent"
    }
    return ""
}

# NETS
# Samples and decisions join an edge pin to a tile pin on M5. A lane joins two tile pins
# across a channel on M4; lanes that gained a buffer in the channel are not straight by design.
set checked(sample) 0
set checked(lane) 0
set failures {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    set tile_pins [lmap iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue
    }]
    if {[llength $bterms] == 1 && [llength $iterms] == 1 && [llength $tile_pins] == 1
            && [regexp {^(rx_data|dec_data)\[} [[lindex $bterms 0] getName]]} {
        set kind sample
        set layer M5
    } elseif {![llength $bterms] && [llength $iterms] == 2 && [llength $tile_pins] == 2} {
        set kind lane
        set layer M4
    } else {
        continue
    }
    incr checked($kind)
    set problem [straightness $net $layer]
    if {$problem ne ""} {
        lappend failures "[$net getName] $problem"
    }
}
puts "$checked(sample) sample and decision nets, $checked(lane) lane nets checked"
if {$checked(sample) != 48 * 6 + 48 * 2 || $checked(lane) == 0} {
    puts "FAIL lanes: expected 384 sample and decision nets and some lanes"
    exit 1
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL lanes: $failure"
    }
    puts "FAIL [llength $failures] nets are not straight"
    exit 1
}
puts "PASS every sample, decision and direct lane net is straight"
