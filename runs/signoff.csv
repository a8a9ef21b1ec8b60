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
mce8,bench_idle_from_ns,67453
mce8,bench_idle_to_ns,87453
mce8,bench_latency_cycles,4
mce8,bench_power_from_ns,65217
mce8,bench_power_to_ns,934521
mce8,bench_solver_lanes,8
mce8,bench_update_cycles,418
mce8,cell_area_um2,16277.1
mce8,core_area_um2,54606.2
mce8,die_area_um2,56771
mce8,excepted_endpoints,1424
mce8,exceptions,36
mce8,hold_slack_ns,0.012848
mce8,max_delays_ns,1
mce8,period_ns,1
mce8,power_mw,164.564
mce8,setup_slack_ns,0.020709
mce8,synth_cells,91213
mce8,timed_endpoints,82111
mce8,update_cycles_at_eight_lanes,418
mce8,wire_length_um,808564
