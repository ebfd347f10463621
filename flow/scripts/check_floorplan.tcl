source [file join [file dirname [file normalize [info script]]] .. yvetot_tile setup.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7/lef
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} {
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc fail {check message} {
    incr ::failures
    puts "FAIL $check: $message"
}
proc pass {check message} {
    puts "ok   $check: $message"
}
# A section that cannot run counts as a failure of its check.
proc section {name script} {
    if {[catch {uplevel #0 $script} message]} {
        fail $name "could not be checked: $message"
    }
}
proc near {a b {tolerance 0.0005}} {
    return [expr {abs($a - $b) <= $tolerance}]
}
proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

set die [$block getDieArea]
set die_width [pins::microns [$die dx]]
set die_height [pins::microns [$die dy]]
set rows [$block getRows]
if {[llength $rows]} {
    set core [$block getCoreArea]
    set core_box [list [pins::microns [$core xMin]] [pins::microns [$core yMin]] \
                       [pins::microns [$core xMax]] [pins::microns [$core yMax]]]
} else {
    set core_box [list 0 0 0 0]
}
lassign $core_box core_west core_south core_east core_north

# OUTLINE

section outline {
    set width [tile::setting TILE_WIDTH]
    set height [tile::setting TILE_HEIGHT]
    if {![near $die_width $width] || ![near $die_height $height]} {
        fail outline "die is $die_width x $die_height um, the settings say $width x $height um"
    } elseif {![near [expr {$width / $tile::width_step}] [expr {round($width / $tile::width_step)}] 1e-6]
              || ![near [expr {$height / $tile::height_step}] [expr {round($height / $tile::height_step)}] 1e-6]} {
        fail outline "$width x $height um is off the $tile::width_step x $tile::height_step um grid"
    } else {
        set block_width [expr {$tile::count * ($width + $tile::channel) + $tile::top_width}]
        set ratio [expr {$block_width / $height}]
        if {abs($ratio - $tile::aspect) > 0.25} {
            fail outline [format "block of %.1f x %.1f um is %.2f : 1, not %.0f : 1" $block_width $height $ratio $tile::aspect]
        } else {
            pass outline [format "tile %.3f x %.3f um, block %.1f x %.1f um (%.2f : 1)" $width $height $block_width $height $ratio]
        }
    }
}

# KEEP-OUTS

section keepout {
    set margin_x [tile::setting TILE_MARGIN_X]
    set margin_y [tile::setting TILE_MARGIN_Y]
    if {![llength $rows]} {
        fail keepout "the database has no rows"
    } elseif {![near $core_west $margin_x] || ![near $core_south $margin_y]
              || ![near [expr {$die_width - $core_east}] $margin_x] || ![near [expr {$die_height - $core_north}] $margin_y]} {
        fail keepout "core $core_box leaves other margins than $margin_x and $margin_y um"
    } else {
        set outside 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
                    || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
                incr outside
            }
        }
        if {$outside} {
            fail keepout "$outside cells reach into the edge margin"
        } else {
            pass keepout "core margins $margin_x and $margin_y um hold no cells"
        }
    }
}

# UTILIZATION

section utilization {
    set cells [llength [$block getInsts]]
    if {!$cells} {
        fail utilization "the database has no cells"
    } else {
        set value [tile::utilization]
        lassign $tile::placed_utilization low high
        if {$value < $low || $value > $high} {
            fail utilization [format "%.1f %% of the core, outside %.0f to %.0f %% at placement" \
                [expr {100 * $value}] [expr {100 * $low}] [expr {100 * $high}]]
        } else {
            pass utilization [format "%.1f %% of the core (%.0f %% at the end)" [expr {100 * $value}] \
                [expr {100 * $tile::final_utilization}]]
        }
        set slvt [tile::report_vt]
        if {$slvt > 0.25} {
            fail threshold [format "SLVT is %.1f %% of the cells, over 25 %%" [expr {100 * $slvt}]]
        } else {
            pass threshold [format "SLVT is %.1f %% of the cells" [expr {100 * $slvt}]]
        }
    }
}

# PINS

section pins {
    proc pin_of {name} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
            return ""
        }
        return [pins::where $name]
    }

    proc side_of {x y} {
        if {[near $x 0 0.2]} { return west }
        if {[near $x $::die_width 0.2]} { return east }
        if {[near $y 0 0.2]} { return south }
        if {[near $y $::die_height 0.2]} { return north }
        return inside
    }

    set wanted {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        regexp {^([a-z_]+)} $name -> bus
        switch -glob -- $bus {
            sample_in    { dict set wanted $name [list north $tile::edge_layer] }
            decision_out { dict set wanted $name [list south $tile::edge_layer] }
            clk          { dict set wanted $name [list west $tile::lane_layer] }
            *_west_*     { dict set wanted $name [list west $tile::lane_layer] }
            *_east_*     { dict set wanted $name [list east $tile::lane_layer] }
            default      { dict set wanted $name [list unknown ""] }
        }
    }

    set misplaced 0
    dict for {name rule} $wanted {
        lassign $rule side layer
        set where [pin_of $name]
        if {$where eq ""} {
            fail pins "$name is not placed"
            incr misplaced
            continue
        }
        lassign $where x y pin_layer
        if {[side_of $x $y] ne $side || $pin_layer ne $layer} {
            fail pins "$name is on the [side_of $x $y] edge on $pin_layer, wanted $side on $layer"
            incr misplaced
        }
    }
    if {!$misplaced} {
        pass pins "[dict size $wanted] pins on their edges and layers"
    }

    set clock [pin_of $tile::clock_port]
    if {$clock ne "" && [llength $rows]} {
        set middle [expr {($core_north + $core_south) / 2}]
        if {abs([lindex $clock 1] - $middle) > 0.02 * ($core_north - $core_south)} {
            fail pins [format "clk at y %.3f um is not at mid-height (%.3f um)" [lindex $clock 1] $middle]
        } else {
            pass pins [format "clk at y %.3f um, mid-height" [lindex $clock 1]]
        }
    }

    # Each eastward lane's west input faces its east output, and each westward lane the reverse.
    set pairs 0
    set broken 0
    dict for {name rule} $wanted {
        if {![regexp {^(.*)_(west_in|west_out)(\[[0-9]+\])?$} $name -> lane end bit]} continue
        set partner [expr {$end eq "west_in" ? "${lane}_east_out$bit" : "${lane}_east_in$bit"}]
        set here [pin_of $name]
        set there [pin_of $partner]
        incr pairs
        if {$there eq ""} {
            fail "pin pair" "$name has no placed partner $partner"
            incr broken
        } elseif {$here ne "" && (![near [lindex $here 1] [lindex $there 1]] || [lindex $here 2] ne [lindex $there 2])} {
            fail "pin pair" [format "%s at y %.3f on %s and %s at y %.3f on %s differ" \
                $name [lindex $here 1] [lindex $here 2] $partner [lindex $there 1] [lindex $there 2]]
            incr broken
        }
    }
    if {!$pairs} {
        fail "pin pair" "no lane pins to pair"
    } elseif {!$broken} {
        pass "pin pair" "$pairs east and west pins at equal offsets and layers"
    }

    foreach bus [list $tile::north_bus $tile::south_bus] {
        set previous -1
        set ordered 1
        foreach bit [pins::bus $bus] {
            set where [pin_of $bit]
            if {$where eq ""} continue
            if {[lindex $where 0] <= $previous} {
                set ordered 0
            }
            set previous [lindex $where 0]
        }
        if {$ordered} {
            pass pins "$bus runs west to east in bit order"
        } else {
            fail pins "$bus is not in symbol order west to east"
        }
    }

    # Lane groups sit at the height of the band that uses them.
    if {[catch {tile::band_extents} message]} {
        fail bands $message
    } else {
        set off 0
        foreach {west east band} $tile::lanes {
            lassign [tile::band_range $band] low high
            set total 0.0
            set count 0
            foreach bit [pins::bus $west] {
                set where [pin_of $bit]
                if {$where eq ""} continue
                set total [expr {$total + [lindex $where 1]}]
                incr count
            }
            if {!$count} continue
            set centre [expr {$total / $count}]
            if {$centre < $low || $centre > $high} {
                fail bands [format "%s pins centre at %.1f um, outside the %s band (%.1f to %.1f um)" \
                    $west $centre $band $low $high]
                incr off
            }
        }
        if {!$off} {
            pass bands "lane pins centre in their bands"
        }
    }

    # Edge pins stay clear of the M5 straps.
    set crossed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $tile::edge_layer} continue
                foreach bus [list $tile::north_bus $tile::south_bus] {
                    foreach bit [pins::bus $bus] {
                        set where [pin_of $bit]
                        if {$where eq ""} continue
                        set x [pins::dbu [lindex $where 0]]
                        if {$x >= [$box xMin] && $x <= [$box xMax]} {
                            incr crossed
                        }
                    }
                }
            }
        }
    }
    if {$crossed} {
        fail pins "$crossed north or south pins sit on an M5 strap"
    } else {
        pass pins "north and south pins clear of the M5 straps"
    }
}

# SCAN

section scan {
    # Follows a net through buffers to the loads that are not buffers.
    proc sinks {net} {
        set found {}
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach iterm [pins::loads $current] {
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend queue $out
                    }
                } else {
                    lappend found $iterm
                }
            }
        }
        return $found
    }

    proc next_in_chain {net} {
        foreach iterm [sinks $net] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                return $iterm
            }
        }
        return ""
    }

    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            dict set flops [$inst getName] 0
        } elseif {[regexp {^(DFF|DHL|DLH|ASYNC)} $master] && ![scan::matches [$inst getName] $tile::synchronizer_pattern]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        fail scan "[llength $plain] flip-flops are not scan flip-flops, first [lindex $plain 0]"
    }

    set lengths {}
    set absent {}
    set segment_failures 0
    foreach segment [tile::segments] {
        lassign $segment input output direction
        set bterm [$block findBTerm $input]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend absent $input
            continue
        }
        set net [$bterm getNet]
        set length 0
        set ended ""
        while {1} {
            set iterm [next_in_chain $net]
            if {$iterm eq ""} break
            set inst [$iterm getInst]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set ended $inst
                break
            }
            if {[scan::matches [$inst getName] $tile::synchronizer_pattern]} {
                fail scan "$input runs through the synchronizer stage [$inst getName]"
                incr segment_failures
            }
            dict incr flops [$inst getName]
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL" || $length > 100000} break
        }
        if {$ended eq ""} {
            fail scan "$input ends after $length flops without a lockup latch"
            incr segment_failures
            continue
        }
        set out_net [[$ended findITerm Q] getNet]
        set found 0
        set queue [list $out_net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach candidate [$current getBTerms] {
                if {[$candidate getName] eq $output} { set found 1 }
            }
            foreach iterm [pins::loads $current] {
                if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend queue [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        if {!$found} {
            fail scan "$input ends in [$ended getName], which does not reach $output"
            incr segment_failures
        }
        lappend lengths $length
    }

    if {[llength $absent]} {
        fail scan "[llength $absent] segment inputs are missing, first [lindex $absent 0]"
        incr segment_failures
    }
    set missed [llength [lmap {name count} $flops {if {$count == 0} {set name} else continue}]]
    set repeated [llength [lmap {name count} $flops {if {$count > 1} {set name} else continue}]]
    if {$missed} {
        fail scan "$missed scan flops are on no segment"
    }
    if {$repeated} {
        fail scan "$repeated scan flops are on more than one segment"
    }
    if {[llength $lengths] == [llength [tile::segments]]} {
        set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$longest - $shortest > 2 && ($longest > (1 + $tile::chain_spread) * $mean
                                         || $shortest < (1 - $tile::chain_spread) * $mean)} {
            fail scan "segments run from $shortest to $longest flops"
        } elseif {!$segment_failures && !$missed && !$repeated} {
            pass scan [format "%d segments of %d to %d flops, each ending in a lockup latch" \
                [llength $lengths] $shortest $longest]
        }
    } else {
        fail scan "[llength $lengths] of [llength [tile::segments]] segments traced"
    }

    # Scan enables reach SE and TE pins from scan_en only.
    set enable [$block findBTerm $tile::scan_enable_port]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
        set reached {}
        foreach iterm [sinks [$enable getNet]] {
            dict set reached [$iterm getInst] [[$iterm getMTerm] getName]
        }
        set stray 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set pin [expr {[string match SDF* $master] ? "SE" : ([string match ICG* $master] ? "SE" : "")}]
            if {$pin eq ""} continue
            if {![dict exists $reached $inst] || [dict get $reached $inst] ne $pin} {
                incr stray
            }
        }
        if {$stray} {
            fail scan "$stray scan or clock-gate enables are not driven from $tile::scan_enable_port"
        } else {
            pass scan "every SE pin hangs on $tile::scan_enable_port"
        }
    }
}

# LAYERS

section layers {
    set lowest [tile::setting MIN_ROUTING_LAYER]
    set highest [tile::setting MAX_ROUTING_LAYER]
    set allowed_low [layer_level [lindex $tile::signal_layers 0]]
    set allowed_high [layer_level [lindex $tile::signal_layers end]]
    if {[layer_level $lowest] < $allowed_low || [layer_level $highest] > $allowed_high} {
        fail layers "signals may route on $lowest to $highest, beyond [lindex $tile::signal_layers 0] to [lindex $tile::signal_layers end]"
    } else {
        pass layers "signals route on $lowest to $highest"
    }
    set high_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $allowed_high} {
                    incr high_shapes
                }
            }
        }
    }
    if {$high_shapes} {
        fail layers "$high_shapes supply wires lie above [lindex $tile::signal_layers end]"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
