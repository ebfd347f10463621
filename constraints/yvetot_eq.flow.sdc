source constraints/yvetot_eq.func.sdc

# scan_en is left free in the flow so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
# The tile copies of scan_en are left free with it.
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name == yvetot_tile" *] -filter "name == test_west_in"]
# test_mode is left free so that the reset bypass is timed as well.
unset_case_analysis [get_ports test_mode]

# Both switch only in test, where the clocks run at 5 ns, so their paths get that bound.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
