name,figure,value
bpu_bank,bench_blocks_per_cycle,1
bpu_bank,bench_conflict_blocks_per_cycle,0.5
bpu_bank,bench_cycles,914
bpu_bank,bench_redirect_latency_cycles,5
bpu_bank,cell_area_um2,2290.18
bpu_bank,core_area_um2,7078.18
bpu_bank,die_area_um2,7446.3
bpu_bank,excepted_endpoints,0
bpu_bank,exceptions,2
bpu_bank,hold_slack_ns,0.004075
bpu_bank,period_ns,1.111
bpu_bank,power_mw,40.2282
bpu_bank,setup_slack_ns,0.004269
bpu_bank,synth_cells,13334
bpu_bank,timed_endpoints,10914
bpu_bank,wire_length_um,132894
bpu_top,bench_blocks_per_cycle,1
bpu_top,bench_conflict_blocks_per_cycle,0.5
bpu_top,bench_cycles,914
bpu_top,bench_redirect_latency_cycles,5
bpu_top,cell_area_um2,3898.31
bpu_top,core_area_um2,67417.9
bpu_top,die_area_um2,67417.9
bpu_top,excepted_endpoints,1000
bpu_top,exceptions,7
bpu_top,hold_slack_ns,0.010959
bpu_top,max_delays_ns,11.111
bpu_top,period_ns,1.111
bpu_top,power_mw,206.75
bpu_top,setup_slack_ns,0.022001
bpu_top,synth_cells,16413
bpu_top,timed_endpoints,19848
bpu_top,wire_length_um,713099
