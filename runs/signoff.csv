name,figure,value
llc_bank,bench_hit_latency_cycles,10
llc_bank,bench_idle_end_ns,9185.6
llc_bank,bench_idle_start_ns,6435.6
llc_bank,bench_load_end_ns,5640.6
llc_bank,bench_load_start_ns,3140.6
llc_bank,bench_requests_per_kcycle,1000
llc_bank,cell_area_um2,7750.51
llc_bank,core_area_um2,61619.4
llc_bank,die_area_um2,62735.9
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.008347
llc_bank,period_ns,1.25
llc_bank,power_mw,53.6226
llc_bank,setup_slack_ns,0.024202
llc_bank,synth_cells,29056
llc_bank,timed_endpoints,84068
llc_bank,wire_length_um,773013
llc_slice,bench_hit_latency_cycles,10
llc_slice,bench_idle_end_ns,9185.6
llc_slice,bench_idle_start_ns,6435.6
llc_slice,bench_load_end_ns,5640.6
llc_slice,bench_load_start_ns,3140.6
llc_slice,bench_requests_per_kcycle,1000
llc_slice,cell_area_um2,20062
llc_slice,core_area_um2,335760
llc_slice,die_area_um2,336068
llc_slice,excepted_endpoints,9564
llc_slice,exceptions,14
llc_slice,hold_slack_ns,0.008319
llc_slice,max_delays_ns,11.25
llc_slice,period_ns,1.25
llc_slice,power_mw,249.919
llc_slice,setup_slack_ns,0.040517
llc_slice,synth_cells,51688
llc_slice,timed_endpoints,202250
llc_slice,wire_length_um,2.77077e+06
