# Two small buffers ahead of tile 5's clk pin, as a detour on one branch would add.
set block [ord::get_db_block]
set tile [lindex [tiles_in_order] 5 1]
set pin [$tile findITerm clk]
set box [$pin getBBox]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach n {0 1} {
    set net [$pin getNet]
    set inst [odb::dbInst_create $block $master clock_detour_$n]
    set output [odb::dbNet_create $block clock_detour_${n}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
    $inst setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    $inst setPlacementStatus PLACED
}
