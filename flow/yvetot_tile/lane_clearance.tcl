# make check-lane-clearance: the straight lanes' pins against the grid's stack pads, on any
# tile database with its grid (CHECK_DB), with a fault planted by CHECK_FAULT if given.
source [file join [file dirname [file normalize [info script]]] setup.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL lane clearance: no tile database with its grid (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_FAULT)]} {
    puts "fault planted by $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}
if {[catch {tile::assert_lane_clearance} message]} {
    puts "FAIL lane clearance: $message"
    exit 1
}
puts "PASS lane clearance in [file tail $::env(CHECK_DB)]"
