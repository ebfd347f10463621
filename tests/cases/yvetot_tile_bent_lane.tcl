# The lane of coef_east_out[0] is rerouted down to M2 for the middle third of the tile.
set tech [ord::get_db_tech]
set port [[ord::get_db_block] findBTerm {coef_east_out[0]}]
set buffer [[pins::driver [$port getNet]] getInst]
if {![string match *feedthrough.lane*.buffer [$buffer getName]]} {
    set buffer [[pins::driver [[$buffer findITerm A] getNet]] getInst]
}
set net ""
set widest -1
foreach pin {A Y} {
    set candidate [[$buffer findITerm $pin] getNet]
    set span [span_of [terminal_boxes $candidate]]
    if {$span > $widest} {
        set net $candidate
        set widest $span
    }
}
set xs [lsort -integer [lmap box [terminal_boxes $net] {expr {([$box xMin] + [$box xMax]) / 2}}]]
set west [lindex $xs 0]
set east [lindex $xs end]
set y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
set third [expr {($east - $west) / 3}]

set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $west $y
$encoder addPoint [expr {$west + $third}] $y
$encoder addTechVia [$tech findVia VIA34]
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint [expr {$east - $third}] $y
$encoder addTechVia [$tech findVia VIA23]
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint $east $y
$encoder end
puts "bent lane [$net getName] onto M2"
