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
read_db $::env(TOP_TILE_DB)
read_sdc $::env(TOP_FLOW)/tile_abstract.sdc

# BOUNDARY TRANSITIONS
# The view's arcs are characterized at one input transition each, so the clock pin gets the
# transition that the block's leaf buffers deliver (route C: 32, 20 and 15 ps at SS, TT and FF)
# and the other inputs that of a neighbour's lane buffer on its short stub.
set clock_transition [dict get {slow 32.0 typical 20.0 fast 15.0} $corner]
set input_transition [dict get {slow 12.0 typical 9.0 fast 7.0} $corner]
set_input_transition $clock_transition [get_ports clk]
set_input_transition $input_transition [all_inputs -no_clocks]
source $::env(TOP_PLATFORM)/setRC.tcl
set_thread_count $::env(TOP_THREADS)

# PARASITICS
# A routed tile is extracted. Before routing, only placement estimates exist, which serve
# while the top is developed ahead of the tile.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
    # Extraction alone leaves the timer without wires: the SPEF must be written and read back.
    set spef $::env(TOP_VIEWS)/yvetot_tile_$corner.spef
    write_spef $spef
    file delete yvetot_tile.totCap
    read_spef $spef
    puts "parasitics extracted from the routed tile"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement: not a final view"
}

# INTERNAL CLOCK LATENCY
# The top balances its own registers to this mean, so it is kept beside the view.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set latency [mean_clock_arrival clk]
if {$latency <= 0} {
    error "the tile's clock has no tree: mean register latency $latency"
}
report_clock_latency -digits 1
set file [open $::env(TOP_VIEWS)/yvetot_tile_$corner.latency w]
puts $file [format %.2f $latency]
close $file
puts [format "tile register latency at %s: mean %.1f ps" $corner $latency]

write_timing_model -library_name yvetot_tile_$corner $::env(TOP_VIEWS)/yvetot_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/yvetot_tile.lef
}
