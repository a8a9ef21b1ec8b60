name,figure,value
mce,bench_idle_from_ns,67453
mce,bench_idle_to_ns,87453
mce,bench_latency_cycles,4
mce,bench_power_from_ns,65217
mce,bench_power_to_ns,1.15527e+06
mce,bench_solver_lanes,6
mce,bench_update_cycles,526
mce,cell_area_um2,14540.8
mce,core_area_um2,46376.1
mce,die_area_um2,48372.9
mce,excepted_endpoints,1424
mce,exceptions,36
mce,hold_slack_ns,0.014084
mce,max_delays_ns,1
mce,period_ns,1
mce,power_mw,136.879
mce,setup_slack_ns,0.024411
mce,synth_cells,81608
mce,timed_endpoints,75011
mce,update_cycles_at_eight_lanes,394.5
mce,wire_length_um,718273
mce8,bench_idle_from_ns,67453
mce8,bench_idle_to_ns,87453
mce8,bench_latency_cycles,4
mce8,bench_power_from_ns,65217
mce8,bench_power_to_ns,934521
mce8,bench_solver_lanes,8
mce8,bench_update_cycles,418
mce8,cell_area_um2,16307.8
mce8,core_area_um2,54606.2
mce8,die_area_um2,56771
mce8,excepted_endpoints,1424
mce8,exceptions,36
mce8,hold_slack_ns,0.01266
mce8,max_delays_ns,1
mce8,period_ns,1
mce8,power_mw,164.728
mce8,setup_slack_ns,0.032343
mce8,synth_cells,91667
mce8,timed_endpoints,82111
mce8,update_cycles_at_eight_lanes,418
mce8,wire_length_um,848074
