source [file join [file dirname [file normalize [info script]]] timing_limits.tcl]

# The mode SDCs run at global level with short names (tile, index, lane), so everything here
# lives in its own namespace.
namespace eval checks {
    variable tile_count 16
    variable corner_names {slow SS typical TT fast FF}
}

# SETTINGS

proc checks::setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc checks::optional {name} {
    if {![info exists ::env($name)]} {
        return ""
    }
    return [string trim $::env($name)]
}

proc checks::input {name} {
    set path [setting $name]
    if {![file readable $path]} {
        error "$name names $path, which cannot be read"
    }
    return $path
}

proc checks::corner_label {corner} {
    variable corner_names
    if {![dict exists $corner_names $corner]} {
        error "unknown corner $corner, expected one of [dict keys $corner_names]"
    }
    return [dict get $corner_names $corner]
}

# LIBRARIES

proc checks::read_kit {corner folder} {
    set name CHECK_LIBS_[string toupper $corner]
    set libraries [setting $name]
    foreach library $libraries {
        if {![file readable $library]} {
            error "$name: cannot read $library"
        }
        if {[string match *_SEQ_* [file tail $library]]} {
            set library [mend_clock_gates $library $folder]
        }
        read_liberty $library
    }
}

# The kit's ICG cells put a condition on the falling CLK to GCLK arc that OpenSTA also applies
# to the rising one, so a gate held open by scan_en passes no rising edge and its registers
# drop out of timing. The timer reads a copy without the condition, as sign-off does.
proc checks::mend_clock_gates {library folder} {
    set channel [open $library]
    if {[string match *.gz $library]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    set count [regsub -all $pattern $text {\1} text]
    if {!$count && [regexp {cell \(ICG} $text]} {
        error "[file tail $library]: the ICG arc condition was not found, so gated clocks may stop"
    }
    file mkdir $folder
    set copy [file join $folder [regsub {\.gz$} [file tail $library] ""]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# DESIGNS

# The tile instances in index order. Every one of the sixteen must be there.
proc checks::tiles {} {
    variable tile_count
    set found {}
    foreach tile [get_cells -filter "ref_name == yvetot_tile" *] {
        set name [get_full_name $tile]
        if {![regexp {^u_tile\[(\d+)\]\.tile$} $name -> index]} {
            error "unexpected tile instance $name"
        }
        dict set found $index $tile
    }
    set tiles {}
    for {set index 0} {$index < $tile_count} {incr index} {
        if {![dict exists $found $index]} {
            error "u_tile\[$index\].tile is missing from the top netlist"
        }
        lappend tiles [dict get $found $index]
    }
    if {[dict size $found] != $tile_count} {
        error "[dict size $found] tile instances, expected $tile_count"
    }
    return $tiles
}

# Both netlists linked into one, each tile copy annotated from the tile's own extraction.
proc checks::read_flat {} {
    read_verilog [input CHECK_TOP_NETLIST]
    read_verilog [input CHECK_TILE_NETLIST]
    link_design -no_black_boxes yvetot_eq
    set tiles [tiles]
    foreach tile $tiles {
        if {[$tile is_leaf]} {
            error "[get_full_name $tile] was linked as a leaf cell, not as the tile netlist"
        }
    }

    read_spef [input CHECK_TOP_SPEF]
    set spef [input CHECK_TILE_SPEF]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $spef
    }

    # Fragments for the bad cases, each an instance path and a SPEF file
    foreach {path file} [optional CHECK_EXTRA_SPEF] {
        read_spef -path $path $file
    }
    check_parasitics
    return $tiles
}

# The top netlist with each tile as its Liberty view
proc checks::read_hierarchical {corner} {
    read_liberty [input CHECK_VIEW]
    read_verilog [input CHECK_TOP_NETLIST]
    link_design -no_black_boxes yvetot_eq
    set tiles [tiles]
    foreach tile $tiles {
        if {[$tile liberty_cell] eq "NULL"} {
            error "[get_full_name $tile] did not link to the tile view"
        }
    }
    read_spef [input CHECK_TOP_SPEF]
    check_parasitics
    return $tiles
}

proc checks::read_tile {} {
    read_verilog [input CHECK_TILE_NETLIST]
    link_design -no_black_boxes yvetot_tile
    read_spef [input CHECK_TILE_SPEF]
    check_parasitics
}

# Every driver with a load must have extracted parasitics. Drivers with no load (the tree
# builder's dummy loads, unread inputs) are left out.
proc checks::check_parasitics {} {
    sta::with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set part ""
    set bare {}
    set partial {}
    set counted 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set part bare
            incr counted
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set part partial
            incr counted
        } elseif {$part eq "bare"} {
            if {[has_load [string map {\\ ""} $line]]} {
                lappend bare $line
            }
        } elseif {$part eq "partial"} {
            lappend partial $line
        } else {
            error "report_parasitic_annotation: cannot read the line '$line'"
        }
    }
    if {$counted != 2} {
        error "report_parasitic_annotation: no driver counts in its report"
    }
    if {[llength $bare] || [llength $partial]} {
        error "[llength $bare] drivers with loads have no parasitics and [llength $partial] have\
               only some ([lrange [concat $bare $partial] 0 4])"
    }
}

proc checks::has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is not a pin"
    }
    set loaded 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
            set loaded 1
            break
        }
    }
    $iterator finish
    return $loaded
}

# CONSTRAINTS

# Slew limits that the constraints put on clock paths, as clock and limit. A limit set on the
# design holds for every clock and is kept under "*".
namespace eval checks {
    variable slew_limits {}
}

proc checks::note_slew_limit {command operation} {
    variable slew_limits
    set words [lrange $command 1 end]
    set data_only [expr {"-data_path" in $words && "-clock_path" ni $words}]
    set words [lsearch -all -inline -not -regexp $words {^-(clock_path|data_path|rise|fall)$}]
    lassign $words limit objects
    if {$data_only || ![string is double -strict $limit]} {
        return
    }
    foreach object $objects {
        if {![sta::is_object $object]} {
            if {$object eq [get_name [sta::top_instance]]} {
                lappend slew_limits * $limit
            }
            continue
        }
        switch [sta::object_type $object] {
            Clock { lappend slew_limits [get_name $object] $limit }
            Instance - Cell { lappend slew_limits * $limit }
        }
    }
}

# Reads a mode's SDC. With built set to 0 the port budgets count from the ideal clock edge,
# which is the same in every session, and the clocks are propagated afterwards all the same.
proc checks::read_constraints {sdc built {tile_mode ""}} {
    variable slew_limits
    set slew_limits {}
    if {$tile_mode ne ""} {
        set ::tile_mode $tile_mode
    }
    set ::clock_tree_built $built
    trace add execution set_max_transition enter checks::note_slew_limit
    trace add execution source leave checks::top_registers_only
    read_sdc $sdc
    foreach extra [optional CHECK_EXTRA_SDC] {
        read_sdc $extra
    }
    trace remove execution source leave checks::top_registers_only
    trace remove execution set_max_transition enter checks::note_slew_limit
    set_propagated_clock [all_clocks]
}

# Sign-off times the block with the tiles as views, so its port budgets count from the mean of
# the top's own registers. A flat session would take the tiles' registers into that mean and
# move the reference by the skew between the two (65 ps on route C), so the budget helper is
# made to leave them out here as well, each time the SDC sources it.
proc checks::top_registers_only {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
        return
    }
    if {[info commands ::clock_arrival::all_latencies] ne ""} {
        rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [::clock_arrival::all_latencies $skip] {
            dict for {pin corners} $pins {
                if {![string match {u_tile\[*} [sta::get_full_name $pin]]} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}

# CLOCKS

# Register clock pins. A clock gate drives a clock of its own and is part of the tree.
proc checks::register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![drives_clock [$pin instance]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc checks::drives_clock {instance} {
    set found 0
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver] && [sta::is_clock $pin]} {
            set found 1
            break
        }
    }
    $iterator finish
    return $found
}

# The rising edge at a pin in ps, midway between early and late, or empty where none arrives
proc checks::arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

proc checks::finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Registers that no rising clock edge reaches are left out of every path search.
proc checks::unclocked {pins} {
    set missing {}
    foreach pin $pins {
        if {[arrival $pin] eq ""} {
            lappend missing [get_full_name $pin]
        }
    }
    return $missing
}

# RESULTS

# A session's findings: label, rows {{table {column value ...}} ...}, figures
# {{label value min|max where} ...}, failures and notes.
proc checks::write_result {path result} {
    file mkdir [file dirname $path]
    set channel [open $path.new w]
    dict for {key value} $result {
        puts $channel [list $key $value]
    }
    close $channel
    file rename -force $path.new $path
}

proc checks::ps {value {digits 1}} {
    if {![finite $value]} {
        return "none"
    }
    return [format "%.${digits}f" $value]
}
