source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

# Arrivals count from the first cell input on the clock port's net. The driving cell that the
# SDC puts on the port (about 30 ps at SS) is the driver's and not the tree's.
proc checks::port_reference {clock} {
    set reference ""
    foreach source [$clock sources] {
        set iterator [$source connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {$other eq $source || ![$other is_leaf] || ![$other is_load]} continue
            set time [arrival $other]
            if {$time ne "" && ($reference eq "" || $time < $reference)} {
                set reference $time
            }
        }
        $iterator finish
    }
    if {$reference eq ""} {
        error "clock [get_name $clock] reaches no cell from its port"
    }
    return $reference
}

# Every pin of a clock's tree, from its sources to the register clock pins
proc checks::tree_pins {clock} {
    set queue [$clock sources]
    set seen {}
    foreach pin $queue {
        dict set seen $pin 1
    }
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set next [[$edges next] to_pin]
                if {[dict exists $seen $next] || ![sta::is_clock $next]} continue
                dict set seen $next 1
                lappend queue $next
            }
            $edges finish
        }
    }
    return [dict keys $seen]
}

proc checks::slew_limit {clock} {
    variable slew_limits
    set limit ""
    foreach {name value} $slew_limits {
        if {($name eq "*" || $name eq $clock) && ($limit eq "" || $value < $limit)} {
            set limit $value
        }
    }
    return $limit
}

# Insertion delay, skew and tree slews of every clock at the tile or the flat block
proc checks::registers {level run} {
    upvar failures failures notes notes figures figures
    set insertion_limit [set ::limits::${level}_insertion_ps]
    set skew_limit [set ::limits::${level}_skew_ps]

    set registers [register_clock_pins]
    set unclocked [unclocked $registers]
    if {[llength $unclocked]} {
        lappend failures "$run: [llength $unclocked] registers get no rising clock edge,\
                          among them [lindex $unclocked 0]"
    }
    set groups {}
    foreach pin $registers {
        foreach clock [get_property $pin clocks] {
            dict lappend groups [get_name $clock] $pin
        }
    }

    set rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $groups $name]} {
            error "$run: clock $name reaches no register"
        }
        set reference [port_reference $clock]
        set earliest ""
        set latest ""
        foreach pin [dict get $groups $name] {
            set time [arrival $pin]
            if {$time eq ""} continue
            set time [expr {$time - $reference}]
            if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time [get_full_name $pin]]
            }
            if {$latest eq "" || $time > [lindex $latest 0]} {
                set latest [list $time [get_full_name $pin]]
            }
        }
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        set where "$run $name"
        lappend figures [list "$level insertion" [lindex $latest 0] max $where] \
            [list "$level skew" $skew max $where]
        if {[lindex $latest 0] > $insertion_limit} {
            lappend failures "$where: insertion [ps [lindex $latest 0]] ps over the $insertion_limit ps\
                              limit at [lindex $latest 1]"
        }
        if {$skew > $skew_limit} {
            lappend failures "$where: skew [ps $skew] ps over the $skew_limit ps limit,\
                              [lindex $earliest 1] to [lindex $latest 1]"
        }

        # TREE SLEW

        set limit [slew_limit $name]
        set worst ""
        set tree [tree_pins $clock]
        set over {}
        foreach pin $tree {
            set slew [get_property $pin slew_max]
            if {![finite $slew]} continue
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
            if {$limit ne "" && $slew > $limit} {
                lappend over [get_full_name $pin]
            }
        }
        if {$limit eq ""} {
            lappend notes "$where: the constraints set no clock-path slew limit, so tree slews\
                           are reported and not judged"
        } elseif {[llength $over]} {
            lappend failures "$where: [llength $over] of [llength $tree] tree pins over the\
                              $limit ps clock slew limit, the most [ps [lindex $worst 0]] ps at\
                              [lindex $worst 1]"
        }

        lappend rows [list trees [list Tree $where \
            Registers [llength [dict get $groups $name]] \
            "Earliest (ps)" [ps [lindex $earliest 0]] \
            "Latest (ps)" [ps [lindex $latest 0]] \
            "Skew (ps)" [ps $skew] \
            "Limits (ps)" "$insertion_limit / $skew_limit" \
            "Worst tree slew (ps)" [ps [lindex $worst 0]] \
            "Slew limit (ps)" [expr {$limit eq "" ? "none" : $limit}]]]
    }
    return $rows
}

# The top tree's arrival at each tile clk pin
proc checks::tile_pins {tiles label} {
    upvar failures failures figures figures
    set reference [port_reference [sta::find_clock clk]]
    set rows {}
    set arrivals {}
    foreach tile $tiles {
        set pin [get_pins -of_objects $tile -filter "name == clk"]
        set time [arrival $pin]
        if {$time eq ""} {
            error "no clk edge reaches [get_full_name $pin]"
        }
        set time [expr {$time - $reference}]
        lappend arrivals [list $time [get_full_name $pin]]
        lappend rows [list "tile clk pins" [list Pin [get_full_name $pin] "$label (ps)" [ps $time]]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set spread [expr {$latest - $earliest}]
    lappend rows [list "tile clk pins" [list Pin spread "$label (ps)" [ps $spread]]]
    lappend figures [list "tile pin arrival" $latest max "$label $last"] \
        [list "tile pin spread" $spread max $label]
    if {$latest > $::limits::tile_pin_arrival_ps} {
        lappend failures "$label: clk reaches $last [ps $latest] ps after the block pin, over the\
                          $::limits::tile_pin_arrival_ps ps budget"
    }
    if {$spread > $::limits::tile_pin_spread_ps} {
        lappend failures "$label: tile clk pins spread over [ps $spread] ps, $first to $last,\
                          against $::limits::tile_pin_spread_ps ps"
    }
    return $rows
}

proc checks::clocks {} {
    set level [setting CHECK_LEVEL]
    set corner [setting CHECK_CORNER]
    set folder [setting CHECK_FOLDER]
    set mode [optional CHECK_MODE]
    set label [corner_label $corner]
    file mkdir $folder
    read_kit $corner [file join $folder liberty]
    set failures {}
    set notes {}
    set figures {}

    # Port budgets have no part in clock arrivals, so the SDC is read as before the tree.
    switch $level {
        tile {
            read_tile
            read_constraints [input CHECK_SDC] 0 $mode
            set run "tile $mode $label"
            set rows [registers tile $run]
        }
        block {
            read_flat
            read_constraints [input CHECK_SDC] 0
            set run "block $mode $label"
            set rows [registers block $run]
        }
        pins {
            set tiles [read_hierarchical $corner]
            read_constraints [input CHECK_SDC] 0
            set run "tile pins $label"
            set rows [tile_pins $tiles $label]
        }
        default {
            error "CHECK_LEVEL is $level, expected tile, block or pins"
        }
    }

    write_result [file join $folder result] [dict create \
        label $run rows $rows figures $figures failures $failures notes $notes]
}

checks::clocks
