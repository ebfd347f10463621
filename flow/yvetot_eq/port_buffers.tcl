# BUFFER CELL
# The tile was closed with a BUFx2_ASAP7_75t_R driving sample_in and 2 fF on decision_out, so
# the LVT BUFx2 gives the tile pin a sharper edge than its view assumes. At SS it adds 25 to
# 35 ps into the tile pins (0.6 to 4.3 fF) and 25 to 27 ps into the port load, and the tile's
# sample and decision budgets must leave that much to it.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffer_shift 4

# MARGIN ROWS
# North rows take the samples and south rows the decisions, each list nearest the tiles first.
set tile_south ""
set tile_north ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$tile_south eq "" || [$box yMin] < $tile_south} { set tile_south [$box yMin] }
    if {$tile_north eq "" || [$box yMax] > $tile_north} { set tile_north [$box yMax] }
}
set margin_rows(north) {}
set margin_rows(south) {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $tile_north} {
        lappend margin_rows(north) [list [expr {[$box yMin] - $tile_north}] $row]
    } elseif {[$box yMax] <= $tile_south} {
        lappend margin_rows(south) [list [expr {$tile_south - [$box yMax]}] $row]
    }
}
foreach side {north south} {
    if {![llength $margin_rows($side)]} {
        error "the floorplan has no port buffer rows in the $side margin"
    }
    set margin_rows($side) [lmap entry [lsort -integer -index 0 $margin_rows($side)] {lindex $entry 1}]
}

# Sites already taken in the margin rows (taps and end caps), as {yMin xMin xMax}.
set margin_taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $tile_north || [$box yMax] <= $tile_south} {
        lappend margin_taken [list [$box yMin] [$box xMin] [$box xMax]]
    }
}

proc margin_site_free {y left right} {
    foreach taken $::margin_taken {
        lassign $taken taken_y taken_left taken_right
        if {$taken_y == $y && $left < $taken_right && $right > $taken_left} {
            return 0
        }
    }
    return 1
}

# Fixes inst in the nearest margin row of side with a free site centred on x (DBU), else up to
# port_buffer_shift sites away.
proc fix_in_margin {inst side x} {
    global margin_rows margin_taken port_buffer_shift
    set width [[$inst getMaster] getWidth]
    for {set shift 0} {$shift <= $port_buffer_shift} {incr shift} {
        foreach direction [expr {$shift ? "1 -1" : "1"}] {
            foreach row $margin_rows($side) {
                set box [$row getBBox]
                set site [[$row getSite] getWidth]
                set left [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
                set left [expr {$left + $direction * $shift * $site}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} continue
                if {![margin_site_free [$box yMin] $left $right]} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                lappend margin_taken [list [$box yMin] $left $right]
                return [expr {$left + $width / 2 - $x}]
            }
        }
    }
    error "no free site in the $side margin rows for [$inst getName]"
}

# INSERTION
# Ports are taken in symbol order. The port net and the net to the tile pin are dont_touch,
# so neither placement repair nor buffer_ports puts another cell on them. global_connect
# skips dont_touch cells, so each buffer is put on the supplies here.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set inserted 0
set farthest 0
foreach bus {rx_data dec_data} side {north south} tile_side {Y A} {
    foreach name [pins::bus $bus] {
        set port [$block findBTerm $name]
        set port_net [$port getNet]
        set iterms [$port_net getITerms]
        if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
            error "$name does not meet a tile pin alone"
        }
        set tile_pin [lindex $iterms 0]
        set box [$tile_pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]

        set stem [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$stem]
        set tile_net [odb::dbNet_create $block ${stem}_tile]
        set tile [$tile_pin getInst]
        set kept [$tile isDoNotTouch]
        $tile setDoNotTouch 0
        $tile_pin disconnect
        $tile_pin connect $tile_net
        $tile setDoNotTouch $kept
        if {$tile_side eq "Y"} {
            scan::connect $buffer A $port_net
            scan::connect $buffer Y $tile_net
        } else {
            scan::connect $buffer A $tile_net
            scan::connect $buffer Y $port_net
        }
        foreach iterm [$buffer getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER { $iterm connect $vdd }
                GROUND { $iterm connect $vss }
            }
        }

        set offset [fix_in_margin $buffer $side $pin_x]
        set farthest [expr {max($farthest, abs($offset))}]
        $buffer setDoNotTouch 1
        $port_net setDoNotTouch 1
        $tile_net setDoNotTouch 1
        incr inserted
    }
}
puts [format "%d port buffers (%s) fixed in the margin rows, at most %.3f um from their tile pins" \
    $inserted [$port_buffer_master getName] [pins::microns $farthest]]
