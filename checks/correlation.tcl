source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

proc checks::pin_class {port} {
    switch -regexp -- $port {
        {^(hist|grad)_} { return hop }
        {^(coef|ctrl|test|wrap)_} { return "broadcast lane" }
        {^(prefix|suffix)_} { return "network lane" }
        {^(sample_in|decision_out)} { return "sample/decision" }
        {^scan_} { return scan }
        {^clk$} { return clock }
        {^(VDD|VSS)$} { return supply }
    }
    error "tile pin $port belongs to no path class"
}

proc checks::read_flat_slacks {path} {
    set slacks {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "$path: cannot read the line '$line'"
        }
        lassign $fields name setup hold loads
        dict set slacks $name [list $setup $hold]
    }
    close $channel
    if {![dict size $slacks]} {
        error "$path holds no pin"
    }
    return $slacks
}

# The path behind a pin's worst slack, as its start and end points
proc checks::path_ends {pin side} {
    set ends [find_timing_paths -through $pin -path_delay $side]
    if {![llength $ends]} {
        return "none"
    }
    set end [lindex $ends 0]
    return "[get_full_name [[[$end path] start_path] pin]] to [get_full_name [$end pin]]"
}

# The same tile pin's slack with the tile as its Liberty view and flat, at one corner
proc checks::correlation {} {
    set corner [setting CHECK_CORNER]
    set folder [setting CHECK_FOLDER]
    set label [corner_label $corner]
    set limit $::limits::view_error_ps
    file mkdir $folder

    # HIERARCHICAL SESSION

    read_kit $corner [file join $folder liberty]
    set tiles [read_hierarchical $corner]
    read_constraints [input CHECK_SDC] 0
    set flat [read_flat_slacks [input CHECK_FLAT]]

    # COMPARISON

    set classes {}
    set seen {}
    set table [open [file join $folder differences] w]
    foreach tile $tiles {
        set prefix "[get_full_name $tile]/"
        foreach pin [get_pins -of_objects $tile] {
            set name [get_full_name $pin]
            set class [pin_class [string range $name [string length $prefix] end]]
            if {$class in {clock supply}} continue
            if {![dict exists $flat $name]} {
                error "the flat session has no pin $name"
            }
            dict set seen $name 1
            set line [list $name $class]
            foreach check {setup hold} side {max min} flat_slack [dict get $flat $name] {
                set view_slack [get_property $pin slack_$side]
                set key [list $class $check]
                if {![dict exists $classes $key]} {
                    dict set classes $key {compared 0 untimed 0 over {} alone {} worst 0.0 pin ""}
                }
                set entry [dict get $classes $key]
                if {[finite $view_slack] && [finite $flat_slack]} {
                    set difference [expr {$view_slack - $flat_slack}]
                    lappend line [format %.2f $difference]
                    dict incr entry compared
                    if {abs($difference) > abs([dict get $entry worst]) || [dict get $entry pin] eq ""} {
                        dict set entry worst $difference
                        dict set entry pin $name
                    }
                    if {abs($difference) > $limit} {
                        dict lappend entry over $name
                    }
                } elseif {[finite $view_slack] || [finite $flat_slack]} {
                    lappend line alone
                    dict lappend entry alone "$name (view [ps $view_slack], flat [ps $flat_slack])"
                } else {
                    lappend line untimed
                    dict incr entry untimed
                }
                dict set classes $key $entry
            }
            puts $table [join $line \t]
        }
    }
    close $table
    foreach name [dict keys $flat] {
        if {![dict exists $seen $name] && ![string match */clk $name]} {
            error "the flat session has pin $name, which the view does not"
        }
    }

    # PATHS AND FINDINGS

    set rows {}
    set figures {}
    set failures {}
    set paths [file join $folder paths]
    file delete $paths
    foreach class {hop "broadcast lane" "network lane" "sample/decision" scan} {
        set row [list "Corner and class" "$label $class"]
        foreach check {setup hold} side {max min} {
            set key [list $class $check]
            if {![dict exists $classes $key]} {
                error "no tile pin of class $class"
            }
            set entry [dict get $classes $key]
            set worst [dict get $entry worst]
            set pin [dict get $entry pin]
            set title [string totitle $check]
            lappend row "$title pins compared" [dict get $entry compared] \
                "$title untimed" [dict get $entry untimed]
            if {$pin eq ""} {
                lappend row "$title view - flat (ps)" none "$title worst pin" "" "$title path" ""
                continue
            }
            set path [path_ends [get_pins $pin] $side]
            lappend row "$title view - flat (ps)" [ps $worst] "$title worst pin" $pin \
                "$title path" $path
            lappend figures [list "largest difference" [expr {abs($worst)}] max \
                                 "$label $class $check, $pin"]
            report_checks -through [get_pins $pin] -path_delay $side -fields {slew cap input_pin} \
                -digits 1 >> $paths

            set over [dict get $entry over]
            if {[llength $over]} {
                lappend failures "$label $class $check: [llength $over] pins differ by more than\
                                  $limit ps, the most [ps $worst] ps (view - flat) at $pin, path $path"
            }
            set alone [dict get $entry alone]
            if {[llength $alone]} {
                lappend failures "$label $class $check: [llength $alone] pins are timed in only one\
                                  session, among them [lindex $alone 0]"
            }
        }
        lappend rows [list views $row]
    }

    write_result [file join $folder result] [dict create \
        label $label \
        rows $rows \
        figures $figures \
        failures $failures \
        notes [list "$label: paths through the worst pins, as the view times them, in $paths,\
                     and every pin's difference in [file join $folder differences]"]]
}

checks::correlation
