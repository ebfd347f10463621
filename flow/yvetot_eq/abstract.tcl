set corner $::env(TOP_CORNER)
set libraries(slow) $::env(TOP_LIBS_SLOW)
set libraries(typical) $::env(TOP_LIBS_TYPICAL)
set libraries(fast) $::env(TOP_LIBS_FAST)

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
foreach library $libraries($corner) {
    read_liberty $library
}
read_db $::env(TOP_TILE_PLACED)
read_sdc $::env(TOP_FLOW)/tile_abstract.sdc
source $::env(TOP_PLATFORM)/setRC.tcl
set_thread_count $::env(TOP_THREADS)

estimate_parasitics -placement
write_timing_model -library_name yvetot_tile_$corner $::env(TOP_VIEWS)/yvetot_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/yvetot_tile.lef
}
