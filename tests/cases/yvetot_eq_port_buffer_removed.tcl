# The buffer of dec_data[40] (tile 6, decision_out[4]) is taken out, and the tile pin drives
# the port straight again.
set block [ord::get_db_block]
set port_net [[$block findBTerm {dec_data[40]}] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set tile_net [[$buffer findITerm A] getNet]
set tile_pin [lindex [lmap iterm [$tile_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue
}] 0]
foreach object [list $buffer $port_net $tile_net] {
    $object setDoNotTouch 0
}
$tile_pin disconnect
$tile_pin connect $port_net
odb::dbInst_destroy $buffer
odb::dbNet_destroy $tile_net
puts "removed the buffer of dec_data\[40\]"
