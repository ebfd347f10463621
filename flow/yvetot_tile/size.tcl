source [file join [file dirname [info script]] setup.tcl]

read_db $::env(SIZE_DB)
set block [ord::get_db_block]

# CELL COUNTS

set all_cells 0
set logic_cells 0
set flops 0
set area 0.0
set scan_area 0.0
array set per_vt {L 0 R 0 SL 0}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [tile::master_area $master]
    incr all_cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        incr per_vt($vt)
    }
    if {![regexp {^(BUF|HB|TIE)} $name]} {
        incr logic_cells
    }
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(SL|L|R)$} $name -> drive vt]} {
        incr flops
        set twin [tile::scan_twin $name]
        set cell_area [tile::master_area [[ord::get_db] findMaster $twin]]
    }
    set scan_area [expr {$scan_area + $cell_area}]
}

puts [format "cells               %6d" $all_cells]
puts [format "logic cells         %6d  (no buffers, no ties)" $logic_cells]
puts [format "flip-flops          %6d" $flops]
puts [format "SLVT share          %6.1f %%" [expr {100.0 * $per_vt(SL) / $all_cells}]]
puts [format "LVT, RVT, SLVT      %6d %6d %6d" $per_vt(L) $per_vt(R) $per_vt(SL)]
puts [format "area                %9.1f um2" $area]
puts [format "area with scan      %9.1f um2" $scan_area]

# OUTLINE

lassign [tile::derive_outline $scan_area] exact_height exact_width height width
set core_area [expr {($width - 2 * $tile::margin_x) * ($height - 2 * $tile::margin_y)}]
set block_width [expr {$tile::count * ($width + $tile::channel) + $tile::top_width}]

puts [format "unsnapped tile      %7.2f x %7.2f um" $exact_width $exact_height]
puts [format "snapped tile        %7.3f x %7.3f um" $width $height]
puts [format "block outline       %7.2f x %7.2f um (%.2f : 1)" $block_width $height [expr {$block_width / $height}]]
puts [format "final utilization   %6.1f %%" [expr {100.0 * $scan_area * $tile::growth / $core_area}]]
