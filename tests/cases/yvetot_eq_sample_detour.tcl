# The stub from rx_data[100] to its port buffer gains a detour of 5 um west on M4 before it
# reaches the buffer.
set block [ord::get_db_block]
set net [[$block findBTerm "rx_data\[100\]"] getNet]
set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [$box yMin]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x - [pins::dbu 5.0]}] $y
$encoder end
puts "detour on [$net getName]"
