# Latest rising arrival of a clock at a pin, in ps, at one corner.
proc clock_arrival {pin clock corner} {
    # The path iterator sees only what the last timing update found.
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne $clock} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no arrival of $clock at [get_full_name $pin] at $corner"
    }
    return $latest
}

# Arrivals at the sixteen tile clk pins, in symbol order.
proc tile_arrivals {corner} {
    return [lmap entry [tiles_in_order] {
        clock_arrival [get_pins [[lindex $entry 1] getName]/clk] clk $corner
    }]
}

# Setup and hold slack of every corner in one line each.
proc report_corners {stage} {
    foreach corner $::top_corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $stage $corner {*}$figures]
    }
}
