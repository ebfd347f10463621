# The buffer of rx_data[100] (tile 5, sample_in[10]) is fixed 1.08 um east of its tile pin,
# in the same row and clear of its neighbours.
set block [ord::get_db_block]
set buffer [[lindex [[[$block findBTerm {rx_data[100]}] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + [pins::dbu 1.08]}] $y
$buffer setPlacementStatus FIRM
puts "moved [$buffer getName] east by 1.08 um"
