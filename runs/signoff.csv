name,figure,value
xdc,bench_cycles,4337
xdc,bench_full_load_end_ns,4273
xdc,bench_full_load_start_ns,315
xdc,bench_idle_end_ns,2539.5
xdc,bench_idle_start_ns,439.5
xdc,bench_latency_cycles,30
xdc,bench_quarter_load_end_ns,13796
xdc,bench_quarter_load_start_ns,459
xdc,bench_saturation_gbps,52.32
xdc,cell_area_um2,14426.6
xdc,core_area_um2,59793
xdc,die_area_um2,60860.6
xdc,excepted_endpoints,0
xdc,exceptions,4
xdc,hold_slack_ns,0.008093
xdc,period_ns,1
xdc,power_mw,102.053
xdc,setup_slack_ns,0.007568
xdc,synth_cells,92017
xdc,timed_endpoints,61106
xdc,wire_length_um,700950
