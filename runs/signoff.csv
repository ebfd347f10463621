name,figure,value
yvetot_eq,bench_adapt_loop_best_cycles,39
yvetot_eq,bench_adapt_loop_cycles,40
yvetot_eq,bench_decisions_per_cycle,48
yvetot_eq,cell_area_um2,1666.54
yvetot_eq,core_area_um2,136679
yvetot_eq,die_area_um2,138288
yvetot_eq,excepted_endpoints,6966
yvetot_eq,exceptions,21
yvetot_eq,hold_slack_ns,0.008524
yvetot_eq,max_delays_ns,8.61928
yvetot_eq,multicycles,3
yvetot_eq,period_ns,0.9035
yvetot_eq,power_mw,310.021
yvetot_eq,setup_slack_ns,0.01733
yvetot_eq,synth_cells,10410
yvetot_eq,timed_endpoints,19791
yvetot_eq,wire_length_um,119366
yvetot_tile,bench_adapt_loop_best_cycles,39
yvetot_tile,bench_adapt_loop_cycles,40
yvetot_tile,bench_decisions_per_cycle,48
yvetot_tile,cell_area_um2,3860.23
yvetot_tile,core_area_um2,7150.73
yvetot_tile,die_area_um2,7375.38
yvetot_tile,excepted_endpoints,0
yvetot_tile,exceptions,2
yvetot_tile,hold_slack_ns,0.005639
yvetot_tile,period_ns,0.9035
yvetot_tile,power_mw,18.9899
yvetot_tile,setup_slack_ns,0.004363
yvetot_tile,synth_cells,27214
yvetot_tile,timed_endpoints,12712
yvetot_tile,wire_length_um,140285
