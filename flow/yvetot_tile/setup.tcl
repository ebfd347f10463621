namespace eval tile {
    variable flow_dir [file dirname [file normalize [info script]]]
    variable project_dir [file dirname [file dirname $flow_dir]]

    # GRID

    variable site 0.054
    variable row 0.27
    variable m4_pitch 0.048
    variable m4_offset 0.012
    variable m5_pitch 0.048
    variable m5_offset 0.012
    variable width_step 0.432              ;# sites and M5 tracks
    variable height_step 2.16              ;# rows and M4 tracks

    # BLOCK

    variable count 16
    variable channel 4.32
    variable top_width 24.0
    variable aspect 5.0
    variable growth 1.07                   ;# synthesized area with scan to routed area
    variable final_utilization 0.53
    variable placed_utilization {0.40 0.53}
    variable margin_x 0.54
    variable margin_y 0.54

    # SCAN

    variable chains 16
    variable chain_spread 0.10             ;# allowed deviation of a segment from the mean length
    variable lockup_master DLLx1_ASAP7_75t_L
    variable scan_enable_port test_west_in
    variable synchronizer_pattern {*sync*stage1*}   ;# first stage of the project's synchronizer

    # FEEDTHROUGHS

    variable feedthrough_master BUFx6f_ASAP7_75t_SL
    variable tap_master BUFx2_ASAP7_75t_L

    # LAYERS

    variable signal_layers {M1 M2 M3 M4 M5}
    variable lane_layer M4
    variable edge_layer M5
    variable pin_pitch 2                   ;# lane pins every second M4 track
    variable rail_pad 0.024                ;# M4 pad height of the grid's M2 to M5 stacks
    variable eol_within 0.040              ;# M4 end-of-line rule: no wire this near a pad's side

    # POWER

    variable strap_width 0.12
    variable strap_spacing 0.072
    variable strap_pitch 5.4
    variable strap_offset 1.2

    # BANDS

    # North to south in data-flow order, each with the instances it holds.
    variable bands {
        capture  {sample_window/* sample_products/* window_to_multiply.*}
        filter   {filter/* coefficients* coefficient_gate* valid_captured* reset_captured*}
        slice    {slicer/* networks/* slicer_to_resolve.*}
        gradient {resolve/* lms/* window_to_gradient.* products_to_gradient.* valid_to_*}
    }
    variable band_gap 1.08                 ;# free rows between bands
    variable edge_gap 2.16                 ;# free columns along the lane edges

    # LANES

    # West pin, east pin and the band whose height they take.
    variable lanes {
        hist_west_in    hist_east_out    capture
        wrap_west_out   wrap_east_in     capture
        coef_west_in    coef_east_out    filter
        ctrl_west_in    ctrl_east_out    filter
        prefix_west_in  prefix_east_out  slice
        suffix_west_out suffix_east_in   slice
        grad_west_out   grad_east_in     gradient
    }
    variable centre_pairs {test_west_in test_east_out}
    variable clock_port clk
    variable north_bus sample_in
    variable south_bus decision_out
}

foreach library [lsort [glob [file join $tile::project_dir flow lib *.tcl]]] {
    source $library
}

# SETTINGS

# Flow settings come from the environment inside ORFS and from the config file elsewhere.
proc tile::setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    variable flow_dir
    set config [expr {[info exists ::env(TILE_CONFIG)] ? $::env(TILE_CONFIG) : "$flow_dir/config.mk"}]
    set file [open $config]
    set text [read $file]
    close $file
    set value ""
    foreach line [split $text \n] {
        if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*)$" $line -> found]} {
            set value [string trim $found]
        }
    }
    if {$value eq ""} {
        error "$name is not set in $config"
    }
    return $value
}

# CELLS

proc tile::master_area {master} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SDFH has the drive strengths of DFFHQN and, like it, only QN.
proc tile::scan_twin {name} {
    if {![regsub {^DFFHQN(x[0-9])_} $name {SDFH\1_} twin]} {
        error "no scan twin for $name"
    }
    return $twin
}

proc tile::snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc tile::snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

# BANDS

proc tile::band_of {name} {
    variable bands
    foreach {band patterns} $bands {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $band
            }
        }
    }
    return ""
}

# An unnamed cell joins the band that most of its small nets lead to.
proc tile::band_by_neighbours {inst} {
    set votes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 8} continue
        foreach other [$net getITerms] {
            set band [band_of [[$other getInst] getName]]
            if {$band ne ""} {
                dict incr votes $band
            }
        }
    }
    set best ""
    set most 0
    dict for {band count} $votes {
        if {$count > $most} {
            set best $band
            set most $count
        }
    }
    return $best
}

# Band extents, north first, as {name low high} in microns.
proc tile::band_extents {} {
    set property [odb::dbStringProperty_find [ord::get_db_block] tile_bands]
    if {$property eq "NULL"} {
        error "the database has no tile bands"
    }
    return [$property getValue]
}

proc tile::band_range {band} {
    foreach extent [band_extents] {
        lassign $extent name low high
        if {$name eq $band} {
            return [list $low $high]
        }
    }
    error "no band $band"
}

# Scan segments north to south, each as input port, output port and direction.
proc tile::segments {} {
    variable chains
    set found {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend found [list "scan_west_in\[$chain\]" "scan_east_out\[$chain\]" east]
        lappend found [list "scan_east_in\[$chain\]" "scan_west_out\[$chain\]" west]
    }
    return $found
}

# Left and right edges of every VDD and VSS strap pair on M5, in microns.
proc tile::strap_spans {low high} {
    variable strap_width
    variable strap_spacing
    variable strap_pitch
    variable strap_offset
    set spans {}
    for {set x [expr {$low + $strap_offset}]} {$x + 2 * $strap_width + $strap_spacing <= $high} \
            {set x [expr {$x + $strap_pitch}]} {
        lappend spans [list $x [expr {$x + 2 * $strap_width + $strap_spacing}]]
    }
    return $spans
}

# OUTLINE

# Solves 16 (w + channel) + top = aspect * h with a core of area / utilization, then snaps.
proc tile::derive_outline {scan_area} {
    variable growth
    variable final_utilization
    variable count
    variable channel
    variable top_width
    variable aspect
    variable margin_x
    variable margin_y
    variable width_step
    variable height_step
    set core_area [expr {$scan_area * $growth / $final_utilization}]
    set low 10.0
    set high 1000.0
    for {set step 0} {$step < 100} {incr step} {
        set height [expr {($low + $high) / 2}]
        set width [expr {($aspect * $height - $top_width) / $count - $channel}]
        if {($width - 2 * $margin_x) * ($height - 2 * $margin_y) > $core_area} {
            set high $height
        } else {
            set low $height
        }
    }
    set snapped_height [snap_near $height $height_step]
    set snapped_width [snap_up [expr {$core_area / ($snapped_height - 2 * $margin_y) + 2 * $margin_x}] $width_step]
    return [list $height $width $snapped_height $snapped_width]
}

# CHECKS

# Register inputs held by a tie cell, named as the timer names them.
proc tile::tied_endpoints {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [pins::driver [$iterm getNet]]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                dict set found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
            }
        }
    }
    return $found
}

# Stops the flow on an unconstrained endpoint, an unclocked register, a missing port delay
# or a loop. A register input held by a tie has no path to constrain and is only listed.
# Before stitching, open scan inputs are free as well.
proc tile::assert_constrained {{open_scan_inputs 0}} {
    set tied [tied_endpoints]
    set found 0
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects {}
        foreach object [lrange $error 1 end] {
            if {[dict exists $tied $object]} {
                utl::warn FLW 925 "$object is held by a tie cell."
            } elseif {!$open_scan_inputs || ![string match */SI $object]} {
                lappend objects $object
            }
        }
        if {![llength $objects]} continue
        incr found
        utl::warn FLW 920 "[lindex $error 0] [lrange $objects 0 4]"
    }
    if {$found} {
        utl::error FLW 920 "Timing setup has $found kinds of unconstrained or unclocked logic."
    }
    utl::info FLW 920 "Every endpoint is constrained and every register clocked."
}

# Supply connection passes over kept cells, so their flag is lifted while it runs.
proc tile::with_kept_cells_open {script} {
    set kept [lmap inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} { set inst } else continue
    }]
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set code [catch {uplevel 1 $script} result]
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    return -code $code $result
}

proc tile::global_connect {} {
    with_kept_cells_open ::global_connect
}

# Every cell has its supply pins on VDD and VSS, and both nets pass the grid check.
proc tile::assert_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr open
                if {$open <= 10} {
                    utl::warn FLW 921 "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted."
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 921 "$open supply pins are not on their supply net."
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    utl::info FLW 921 "Every supply pin is on its net and both grids are connected."
}

proc tile::assert_legal {} {
    set violations [check_placement -verbose]
    if {$violations ne "" && $violations != 0} {
        utl::error FLW 922 "check_placement finds $violations violations."
    }
    utl::info FLW 922 "Placement is legal."
}

proc tile::report_vt {} {
    array set count {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
            incr count($vt)
            incr total
        }
    }
    utl::info FLW 923 [format "LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f %%)." \
        $count(L) $count(R) $count(SL) $total [expr {100.0 * $count(SL) / $total}]]
    return [expr {double($count(SL)) / $total}]
}

# Cells over the core as sign-off counts it, with taps and without fill or decap.
proc tile::utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + [master_area $master]}]
    }
    set core [$block getCoreArea]
    return [expr {$area / ([pins::microns [$core dx]] * [pins::microns [$core dy]])}]
}

proc tile::report_utilization {} {
    variable placed_utilization
    lassign $placed_utilization low high
    set value [utilization]
    utl::info FLW 924 [format "Core utilization %.1f %% (placement bound %.0f to %.0f %%)." \
        [expr {100 * $value}] [expr {100 * $low}] [expr {100 * $high}]]
    return $value
}

# Every pin of a straight lane must clear each M4 pad of the grid's supply stacks by the M4
# end-of-line distance (a pad is an end of line at both its short sides), so that the lane can
# stay on its track past every strap. floorplan.tcl chooses the tracks from the rails and the
# pad height in rail_pad; this reads both off the built grid.
proc tile::assert_lane_clearance {} {
    variable lane_layer
    variable rail_pad
    variable eol_within
    set block [ord::get_db_block]
    set metal [[ord::get_db_tech] findLayer $lane_layer]
    set spacing [expr {max([$metal getSpacing], [pins::dbu $eol_within])}]
    set pads {}
    set tallest 0
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $metal} continue
                    dict set pads [list [expr {[$box yMin] + $y}] [expr {[$box yMax] + $y}]] 1
                    set tallest [expr {max($tallest, [$box yMax] - [$box yMin])}]
                }
            }
        }
    }
    if {![dict size $pads]} {
        utl::error FLW 906 "The grid has no $lane_layer pad to check the lanes against."
    }
    if {$tallest > [pins::dbu $rail_pad]} {
        utl::error FLW 906 [format "A stack's %s pad is %.3f um high, over the %.3f um that the\
            pins were placed for." $lane_layer [pins::microns $tallest] $rail_pad]
    }
    set checked 0
    set near {}
    foreach buffer [pins::feedthrough_buffers] {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        if {[$box getTechLayer] ne $metal} continue
                        incr checked
                        foreach pad [dict keys $pads] {
                            lassign $pad low high
                            if {$low < [$box yMax] + $spacing && $high > [$box yMin] - $spacing} {
                                lappend near [format "%s at y %.3f um (pad %.3f to %.3f um)" \
                                    [$bterm getName] [pins::microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                                    [pins::microns $low] [pins::microns $high]]
                                break
                            }
                        }
                    }
                }
            }
        }
    }
    if {!$checked} {
        utl::error FLW 906 "No pin of a straight lane is on $lane_layer."
    }
    if {[llength $near]} {
        foreach line [lrange $near 0 9] {
            utl::warn FLW 906 "Straight lane pin $line is within the $lane_layer end-of-line distance of a stack pad."
        }
        utl::error FLW 906 "[llength $near] of $checked straight lane pins come within the\
            $lane_layer end-of-line distance of a supply stack's pad."
    }
    utl::info FLW 906 [format "%d straight lane pins clear all %d rows of %s stack pads (%.3f um\
        high at most)." $checked [dict size $pads] $lane_layer [pins::microns $tallest]]
}
