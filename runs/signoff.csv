name,figure,value
bpu_bank,bench_blocks_per_cycle,1
bpu_bank,bench_conflict_blocks_per_cycle,0.5
bpu_bank,bench_cycles,914
bpu_bank,bench_redirect_latency_cycles,5
bpu_bank,cell_area_um2,2240.17
bpu_bank,core_area_um2,6996.65
bpu_bank,die_area_um2,7362.67
bpu_bank,excepted_endpoints,0
bpu_bank,exceptions,2
bpu_bank,hold_slack_ns,0.003284
bpu_bank,period_ns,1.111
bpu_bank,power_mw,40.4237
bpu_bank,setup_slack_ns,-0.009847
bpu_bank,synth_cells,13111
bpu_bank,timed_endpoints,10926
bpu_bank,wire_length_um,137831
