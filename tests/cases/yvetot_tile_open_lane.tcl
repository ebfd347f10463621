# The lane of coef_east_out[1] is left as a bare M4 wire on its track from the west pin to the
# lane buffer's column, joined to neither the tap buffer nor the lane buffer.
set tech [ord::get_db_tech]
set port [[ord::get_db_block] findBTerm {coef_west_in[1]}]
set net [$port getNet]
set box [$port getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set far [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] {
    expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}
}]]
set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {[$box xMax] - [[$tech findLayer M4] getWidth]}] $y
$encoder addPoint $far $y
$encoder end
puts "left lane [$net getName] open at its loads"
