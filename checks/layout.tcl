source [file join [file dirname [file normalize [info script]]] .. flow yvetot_tile setup.tcl]

set kit $::env(FLOW_HOME)/platforms/asap7/lef
set kit_lefs [list $kit/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend kit_lefs $kit/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set checks [expr {[info exists ::env(LAYOUT_CHECKS)] ? $::env(LAYOUT_CHECKS) : {threshold utilization pins}}]
set slvt_limit 0.25
# The band around the outline's 53 % is the project's own tolerance, not a specified limit.
set utilization_band 0.02

set failures 0
proc fail {check message} {
    incr ::failures
    puts "FAIL $check: $message"
}
proc pass {check message} {
    puts "ok   $check: $message"
}
proc note {check message} {
    puts "     $check: $message"
}
# A section that cannot run counts as a failure of its check.
proc section {name script} {
    if {[lsearch -exact $::checks $name] < 0} {
        puts "     $name: not run"
        return
    }
    if {[catch {uplevel #0 $script} message]} {
        fail $name "could not be checked: $message"
    }
}

proc input {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    set path $::env($variable)
    if {![file exists $path]} {
        error "$path does not exist"
    }
    return $path
}

# DATABASES

# The tile is the session's own design, so the flow's procedures can measure it.
set tile_path [input LAYOUT_TILE_DB]
if {[file extension $tile_path] eq ".def"} {
    foreach lef $kit_lefs {
        read_lef $lef
    }
    read_def $tile_path
} else {
    read_db $tile_path
}
set tile_block [ord::get_db_block]
puts "tile: $tile_path"

# The top goes into a database of its own. A DEF needs a LEF of the tile besides the kit's.
proc open_top {} {
    set path [input LAYOUT_TOP_DB]
    set db [odb::dbDatabase_create]
    if {[file extension $path] eq ".def"} {
        set lefs $::kit_lefs
        if {[info exists ::env(LAYOUT_TOP_LEFS)]} {
            lappend lefs {*}$::env(LAYOUT_TOP_LEFS)
        }
        foreach lef $lefs {
            odb::read_lef $db $lef
        }
        odb::read_def [$db getTech] $path
    } else {
        odb::read_db $db $path
    }
    puts "top: $path"
    return [[$db getChip] getBlock]
}

# THRESHOLD VOLTAGE

# Cells with a signal pin, by Vt, so taps, fill and decap stay out of the count. Blocks are
# listed by master.
proc vt_counts {block} {
    set counts [dict create L 0 R 0 SL 0]
    set blocks [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr blocks [$master getName]
            continue
        }
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                set signal 1
                break
            }
        }
        if {!$signal} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            error "[$inst getName] is a [$master getName], of no known Vt"
        }
        dict incr counts $vt
    }
    return [list $counts $blocks]
}

proc vt_line {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {!$total} {
        error "no cells to count"
    }
    return [list [format "LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f %%)" \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total \
        [expr {100.0 * [dict get $counts SL] / $total}]] \
        [expr {double([dict get $counts SL]) / $total}]]
}

section threshold {
    lassign [vt_counts $tile_block] tile_counts
    note threshold "tile: [lindex [vt_line $tile_counts] 0]"
    lassign [vt_counts [open_top]] top_counts blocks
    note threshold "top region: [lindex [vt_line $top_counts] 0]"
    set tiles [expr {[dict exists $blocks yvetot_tile] ? [dict get $blocks yvetot_tile] : 0}]
    if {$tiles != $tile::count} {
        error "the top holds $tiles tiles, not $tile::count"
    }
    set total [dict create]
    foreach vt {L R SL} {
        dict set total $vt [expr {[dict get $top_counts $vt] + $tiles * [dict get $tile_counts $vt]}]
    }
    lassign [vt_line $total] line share
    if {$share > $slvt_limit} {
        fail threshold "block with $tiles tiles: $line, over [expr {round(100 * $slvt_limit)}] %"
    } else {
        pass threshold "block with $tiles tiles: $line"
    }
}

# UTILIZATION

section utilization {
    if {![llength [$tile_block getRows]]} {
        error "the tile has no rows"
    }
    set value [tile::utilization]
    set target $tile::final_utilization
    set message [format "tile %.1f %% of the core without fill and decap, outline sized for %.0f %%, project band %.0f to %.0f %%" \
        [expr {100 * $value}] [expr {100 * $target}] \
        [expr {100 * ($target - $utilization_band)}] [expr {100 * ($target + $utilization_band)}]]
    if {abs($value - $target) > $utilization_band} {
        fail utilization $message
    } else {
        pass utilization $message
    }
}

# PIN PAIRS

# The floorplan check pairs the pins. Only its pin pair lines are taken here, because its
# placement bounds do not hold for a routed tile.
section pins {
    set check [file join $tile::project_dir flow scripts check_floorplan.tcl]
    set ::env(CHECK_DB) $tile_path
    catch {exec openroad -exit -no_init -no_splash -threads 1 $check 2>@1} output
    set found 0
    foreach line [split $output \n] {
        if {[regexp {^(ok  |FAIL) pin pair: (.*)$} $line -> verdict message]} {
            incr found
            if {$verdict eq "FAIL"} {
                fail pins "check_floorplan: $message"
            } else {
                pass pins "check_floorplan: $message"
            }
        }
    }
    if {!$found} {
        error "check_floorplan gave no pin pair result:\n[join [lrange [split $output \n] end-10 end] \n]"
    }
}

if {$failures} {
    puts "layout: $failures failures"
    exit 1
}
puts "layout: every check run passes"
