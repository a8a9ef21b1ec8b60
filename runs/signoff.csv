name,figure,value
mce-base,bench_idle_from_ns,67453
mce-base,bench_idle_to_ns,87453
mce-base,bench_latency_cycles,4
mce-base,bench_power_from_ns,65217
mce-base,bench_power_to_ns,1.15527e+06
mce-base,bench_solver_lanes,6
mce-base,bench_update_cycles,526
mce-base,cell_area_um2,14583.5
mce-base,core_area_um2,46376.1
mce-base,die_area_um2,48372.9
mce-base,excepted_endpoints,1424
mce-base,exceptions,36
mce-base,hold_slack_ns,0.013854
mce-base,max_delays_ns,1
mce-base,period_ns,1
mce-base,power_mw,137.1
mce-base,setup_slack_ns,0.022202
mce-base,synth_cells,81314
mce-base,timed_endpoints,75011
mce-base,update_cycles_at_eight_lanes,394.5
mce-base,wire_length_um,708845
mce-eco,bench_idle_from_ns,67453
mce-eco,bench_idle_to_ns,87453
mce-eco,bench_latency_cycles,4
mce-eco,bench_power_from_ns,65217
mce-eco,bench_power_to_ns,1.15527e+06
mce-eco,bench_solver_lanes,6
mce-eco,bench_update_cycles,526
mce-eco,cell_area_um2,14583.5
mce-eco,core_area_um2,46376.1
mce-eco,die_area_um2,48372.9
mce-eco,excepted_endpoints,1424
mce-eco,exceptions,36
mce-eco,hold_slack_ns,0.013854
mce-eco,max_delays_ns,1
mce-eco,period_ns,1
mce-eco,power_mw,137.1
mce-eco,setup_slack_ns,0.022202
mce-eco,synth_cells,81459
mce-eco,timed_endpoints,75011
mce-eco,update_cycles_at_eight_lanes,394.5
mce-eco,wire_length_um,709275
