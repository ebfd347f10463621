source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

# The loads that a tile pin leads to: the net on its far side and every net joined to it across
# other hierarchical pins, but not back across the pin itself. A tile that feeds its own input,
# as tile 15 does at its east edge, is followed round the loop.
proc checks::loads_through {pin} {
    if {[get_property $pin direction] eq "input"} {
        set start [[$pin term] net]
    } else {
        set start [$pin net]
    }
    set loads {}
    set seen [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set next {}
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {$other eq $pin} continue
            if {[$other is_hierarchical]} {
                set term [$other term]
                if {$term ne "NULL"} {
                    lappend next [$term net]
                }
            } elseif {[$other is_load]} {
                lappend loads $other
            }
        }
        $pins finish
        set terms [$net term_iterator]
        while {[$terms has_next]} {
            set other [[$terms next] pin]
            if {$other eq $pin} continue
            if {[$other is_top_level_port]} {
                if {[$other is_load]} {
                    lappend loads $other
                }
            } elseif {[$other net] ne "NULL"} {
                lappend next [$other net]
            }
        }
        $terms finish
        foreach other $next {
            if {$other ne "NULL" && ![dict exists $seen $other]} {
                dict set seen $other 1
                lappend queue $other
            }
        }
    }
    return $loads
}

# Worst setup and hold slack of the paths through every tile pin, flat
proc checks::correlation_flat {} {
    set corner [setting CHECK_CORNER]
    set output [setting CHECK_OUTPUT]
    read_kit $corner [file join [file dirname $output] liberty-$corner]
    set tiles [read_flat]
    read_constraints [input CHECK_SDC] 0

    set channel [open $output.new w]
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            set worst {max INF min INF}
            set loads [loads_through $pin]
            foreach load $loads {
                foreach side {max min} {
                    set slack [get_property $load slack_$side]
                    if {[finite $slack] && (![finite [dict get $worst $side]]
                                            || $slack < [dict get $worst $side])} {
                        dict set worst $side $slack
                    }
                }
            }
            puts $channel [join [list [get_full_name $pin] [dict get $worst max] \
                                     [dict get $worst min] [llength $loads]] \t]
        }
    }
    close $channel
    file rename -force $output.new $output
}

checks::correlation_flat
