# The leaf buffer of the first register by name is given 250 ps of delay in place of its own,
# as a resistive via on its output would. The rest of the tree is unchanged.
foreach clocks_case_pin [sta::sort_by_full_name [all_registers -clock_pins]] {
    set clocks_case_leaf [get_pins -of_objects [get_nets -of_objects $clocks_case_pin] \
        -filter "direction == output"]
    if {[llength $clocks_case_leaf] == 1
        && [string match BUF* [get_property [get_cells -of_objects $clocks_case_leaf] ref_name]]} break
}
set_assigned_delay -cell -from [get_pins -of_objects [get_cells -of_objects $clocks_case_leaf] \
    -filter "direction == input"] -to $clocks_case_leaf 250
