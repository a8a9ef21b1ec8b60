name,figure,value
mce,bench_idle_from_ns,67453
mce,bench_idle_to_ns,87453
mce,bench_latency_cycles,4
mce,bench_power_from_ns,65217
mce,bench_power_to_ns,1.15527e+06
mce,bench_solver_lanes,6
mce,bench_update_cycles,526
mce,cell_area_um2,14379.9
mce,core_area_um2,46376.1
mce,die_area_um2,48372.9
mce,excepted_endpoints,1424
mce,exceptions,36
mce,hold_slack_ns,0.012701
mce,max_delays_ns,1
mce,period_ns,1
mce,power_mw,137.013
mce,setup_slack_ns,0.018162
mce,synth_cells,81314
mce,timed_endpoints,75011
mce,update_cycles_at_eight_lanes,394.5
mce,wire_length_um,708179
