# The first lane that joins two tiles directly is rerouted with a jog of two M4 tracks halfway
# across its channel.
foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] != 2} continue
    if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] || ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} continue
    set ends [lsort -integer -index 0 [lmap iterm $iterms {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]]
    lassign [lindex $ends 0] west y
    lassign [lindex $ends 1] east
    set middle [expr {($west + $east) / 2}]
    set jog [expr {$y + [pins::dbu 0.096]}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
    $encoder addPoint $west $y
    $encoder addPoint $middle $y
    $encoder addPoint $middle $jog
    $encoder addPoint $east $jog
    $encoder end
    puts "bent lane [$net getName]"
    break
}
