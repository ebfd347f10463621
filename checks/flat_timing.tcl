source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

proc checks::flat_timing {} {
    set mode [setting CHECK_MODE]
    set corner [setting CHECK_CORNER]
    set folder [setting CHECK_FOLDER]
    set run "$mode [corner_label $corner]"
    file mkdir $folder

    # DESIGN

    read_kit $corner [file join $folder liberty]
    read_flat
    read_constraints [input CHECK_SDC] 1
    set failures {}

    # REGISTERS

    set registers [register_clock_pins]
    set unclocked [unclocked $registers]
    if {[llength $unclocked]} {
        lappend failures "$run: [llength $unclocked] of [llength $registers] registers get no\
                          rising clock edge and are not timed, among them [lindex $unclocked 0]"
    }

    # SLACK

    set row [list Run $run]
    set figures {}
    foreach check {setup hold} side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        set missed [sta::endpoint_violation_count $side]
        set label [string totitle $check]
        lappend row "$label WNS (ps)" [ps $worst] "$label TNS (ps)" [ps $total] \
            "$label misses" $missed
        lappend figures [list "$check WNS" $worst min $run] [list "$check TNS" $total min $run]
        if {![finite $worst]} {
            lappend failures "$run: no $check check is timed"
        } elseif {$missed} {
            set endpoint [get_full_name [[sta::worst_slack_vertex $side] pin]]
            lappend failures "$run: $missed $check misses, worst [ps $worst] ps at $endpoint"
        }

        report_checks -path_delay $side -group_path_count 20 -format end \
            > [file join $folder $check.endpoints]
        report_checks -path_delay $side -group_path_count 3 -sort_by_slack \
            -fields {slew cap input_pin} -digits 1 > [file join $folder $check.paths]
    }

    # INSIDE THE TILES AND OUTSIDE

    # Hold inside a tile reads a few ps worse flat than in the tile's own run, so the two
    # are shown apart.
    set worst {tiles,max INF tiles,min INF top,max INF top,min INF}
    foreach pin [sta::endpoints] {
        set where [expr {[string match {u_tile\[*} [get_full_name $pin]] ? "tiles" : "top"}]
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {[finite $slack] && $slack < [dict get $worst $where,$side]} {
                dict set worst $where,$side $slack
            }
        }
    }
    lappend row "Setup WNS in tiles" [ps [dict get $worst tiles,max]] \
        "Setup WNS in top" [ps [dict get $worst top,max]] \
        "Hold WNS in tiles" [ps [dict get $worst tiles,min]] \
        "Hold WNS in top" [ps [dict get $worst top,min]]

    write_result [file join $folder result] [dict create \
        label $run \
        rows [list [list slack $row]] \
        figures $figures \
        failures $failures \
        notes [list "$run: [llength $registers] register clock pins, paths in\
                     [file join $folder setup.paths] and [file join $folder hold.paths]"]]
}

checks::flat_timing
