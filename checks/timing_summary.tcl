source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

proc checks::read_result {path} {
    if {![file readable $path]} {
        error "no result at $path"
    }
    set channel [open $path]
    set result [read $channel]
    close $channel
    if {[catch {dict size $result}]} {
        error "$path cannot be read as a result"
    }
    foreach key {label rows figures failures notes} {
        if {![dict exists $result $key]} {
            error "$path has no $key"
        }
    }
    return $result
}

# Tables keep their rows in order, and rows with the same first value are merged.
proc checks::add_row {tables table row} {
    set key [lindex $row 1]
    if {![dict exists $tables $table]} {
        dict set tables $table {}
    }
    set merged {}
    if {[dict exists $tables $table $key]} {
        set merged [dict get $tables $table $key]
    }
    dict for {column value} $row {
        dict set merged $column $value
    }
    dict set tables $table $key $merged
    return $tables
}

proc checks::format_table {rows} {
    set columns {}
    dict for {key row} $rows {
        foreach column [dict keys $row] {
            if {$column ni $columns} {
                lappend columns $column
            }
        }
    }
    set lines [list "| [join $columns { | }] |"]
    lappend lines "|[string repeat { --- |} [llength $columns]]"
    dict for {key row} $rows {
        set cells {}
        foreach column $columns {
            if {[dict exists $row $column]} {
                lappend cells [dict get $row $column]
            } else {
                lappend cells ""
            }
        }
        lappend lines "| [join $cells { | }] |"
    }
    return [join $lines \n]
}

proc checks::summary {} {
    set check [setting CHECK_NAME]
    set report [setting CHECK_REPORT]

    # RESULTS

    set labels {}
    set tables {}
    set worst {}
    set failures {}
    set notes {}
    foreach path [setting CHECK_RESULTS] {
        set result [read_result $path]
        lappend labels [dict get $result label]
        foreach entry [dict get $result rows] {
            set tables [add_row $tables {*}$entry]
        }
        foreach figure [dict get $result figures] {
            lassign $figure label value side where
            if {![finite $value]} continue
            if {![dict exists $worst $label]
                || ($side eq "min" && $value < [lindex [dict get $worst $label] 0])
                || ($side eq "max" && $value > [lindex [dict get $worst $label] 0])} {
                dict set worst $label [list $value $where]
            }
        }
        lappend failures {*}[dict get $result failures]
        lappend notes {*}[dict get $result notes]
    }

    # VERDICT

    set figures {}
    dict for {label entry} $worst {
        lassign $entry value where
        lappend figures "$label [ps $value] ps ($where)"
    }
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set line "$check: $verdict [join $figures {, }]"
    if {[llength $failures]} {
        append line " | [llength $failures] failures, first: [lindex $failures 0]"
    }

    # REPORT

    set text [list "# $check" "" "$verdict on commit [setting CHECK_COMMIT]." ""]
    lappend text "Runs: [join $labels {, }]." "" "Inputs:" ""
    foreach path [setting CHECK_INPUTS] {
        if {[file exists $path]} {
            set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
            lappend text "- $path ($stamp)"
        } else {
            lappend text "- $path (missing)"
        }
    }
    dict for {table rows} $tables {
        lappend text "" [format_table $rows]
    }
    if {[llength $failures]} {
        lappend text "" "Failures:" ""
        foreach failure $failures {
            lappend text "- $failure"
        }
    }
    if {[llength $notes]} {
        lappend text "" "Notes:" ""
        foreach note $notes {
            lappend text "- $note"
        }
    }
    set channel [open $report w]
    puts $channel [join $text \n]
    close $channel

    puts $line
    puts "report: $report"
    return [expr {$verdict eq "PASS"}]
}

if {![checks::summary]} {
    exit 1
}
