namespace eval scan {
    variable buffer_master BUFx2_ASAP7_75t_L
}

proc scan::matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "scan: [[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc scan::new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc scan::new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan: no master $master_name"
    }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# SWAP

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on enable_net. The scan
# input stays open until the chains are stitched. Names that match exclude stay plain.
proc scan::swap_flops {enable_net {exclude {}}} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {^DFFHQN(x[0-9]+)_} $master {SDFH\1_} twin]} continue
        set name [$inst getName]
        if {[scan::matches $name $exclude]} continue
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}_unscanned"
        set scan_flop [scan::new_inst $twin $name]
        if {[$inst isPlaced]} {
            $scan_flop setOrient [$inst getOrient]
            $scan_flop setLocation {*}[$inst getLocation]
            $scan_flop setPlacementStatus PLACED
        }
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                scan::connect $scan_flop $pin $net
            }
        }
        scan::connect $scan_flop SE $enable_net
        incr swapped
    }
    return $swapped
}

proc scan::flops {{exclude {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![scan::matches [$inst getName] $exclude]} {
            lappend found $inst
        }
    }
    return $found
}

# STITCHING

proc scan::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a stripe's flops as a snake of columns in the direction of travel.
proc scan::snake {flops direction column} {
    set keyed {}
    foreach inst $flops {
        lassign [scan::centre $inst] x y
        set index [expr {$x / $column}]
        if {$direction eq "west"} {
            set index [expr {-$index}]
        }
        lappend keyed [list $index [expr {$index % 2 ? $y : -$y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $entry 2
    }]
}

# Splits the flops north to south into one stripe per segment, equal in count, and
# stitches each from its input port through its flops and a lockup latch to its output port.
# Each segment is {input_port output_port east|west}, north first.
proc scan::stitch {segments lockup_master {exclude {}}} {
    variable buffer_master
    set block [ord::get_db_block]
    set column [expr {2 * [$block getDbUnitsPerMicron]}]
    set flops [lmap entry [lsort -integer -decreasing -index 0 [lmap inst [scan::flops $exclude] {
        list [lindex [scan::centre $inst] 1] $inst
    }]] {lindex $entry 1}]
    set count [llength $segments]
    set total [llength $flops]
    if {$total < $count} {
        error "scan::stitch: $total scan flops for $count segments"
    }
    set report {}
    set index 0
    foreach segment $segments {
        lassign $segment input output direction
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set chain [scan::snake [lrange $flops $first $last] $direction $column]
        set tag [string map {[ _ ] {}} $output]

        # Input port, through a buffer, to the first scan input
        set port_net [[pins::bterm $input] getNet]
        if {$port_net eq "NULL"} {
            set port_net [scan::new_net $input]
            [pins::bterm $input] connect $port_net
        }
        set in_buffer [scan::new_inst $buffer_master "scan_in_$tag"]
        set in_net [scan::new_net "scan_in_${tag}_net"]
        scan::connect $in_buffer A $port_net
        scan::connect $in_buffer Y $in_net
        set previous $in_net

        foreach inst $chain {
            scan::connect $inst SI $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [scan::new_net "[$inst getName]_qn"]
                scan::connect $inst QN $previous
            }
        }

        # Lockup latch, clocked like the last flop, then a buffer to the output port
        set tail [lindex $chain end]
        set latch [scan::new_inst $lockup_master "scan_lockup_$tag"]
        set latch_net [scan::new_net "scan_lockup_${tag}_net"]
        scan::connect $latch D $previous
        scan::connect $latch CLK [[$tail findITerm CLK] getNet]
        scan::connect $latch Q $latch_net
        scan::drive_output $output $latch_net "scan_out_$tag"

        lassign [pins::where $input] in_x in_y
        lassign [pins::where $output] out_x out_y
        scan::place_at $in_buffer [pins::dbu $in_x] [pins::dbu $in_y]
        scan::place_at $latch {*}[scan::centre $tail]
        lappend report [list $input $output [llength $chain] $tail]
        incr index
    }
    return $report
}

# The output port keeps its buffer, or gets one, and the tie that held it low goes.
proc scan::drive_output {output net name} {
    variable buffer_master
    set port_net [[pins::bterm $output] getNet]
    set driver [pins::driver $port_net]
    if {$driver ne "NULL" && [pins::is_buffer [$driver getInst]]} {
        set buffer [$driver getInst]
        set old [[$buffer findITerm A] getNet]
        scan::connect $buffer A $net
        scan::remove_ties $old
        return $buffer
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [scan::new_inst $buffer_master $name]
    scan::connect $buffer A $net
    scan::connect $buffer Y $port_net
    lassign [pins::where $output] x y
    scan::place_at $buffer [pins::dbu $x] [pins::dbu $y]
    return $buffer
}

proc scan::remove_ties {net} {
    if {$net eq "" || $net eq "NULL"} {
        return
    }
    set driver [pins::driver $net]
    if {[llength [pins::loads $net]] == 0} {
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Leaves a new cell inside the core at the point, for detailed placement to legalize.
proc scan::place_at {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
