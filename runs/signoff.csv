name,figure,value
yvetot_tile,bench_adapt_loop_cycles,37
yvetot_tile,bench_decisions_per_cycle,48
yvetot_tile,cell_area_um2,3715.96
yvetot_tile,core_area_um2,7150.73
yvetot_tile,die_area_um2,7375.38
yvetot_tile,excepted_endpoints,0
yvetot_tile,exceptions,2
yvetot_tile,hold_slack_ns,0.004363
yvetot_tile,period_ns,0.9035
yvetot_tile,power_mw,19.2974
yvetot_tile,setup_slack_ns,-0.00037
yvetot_tile,synth_cells,27016
yvetot_tile,timed_endpoints,12724
yvetot_tile,wire_length_um,137637
