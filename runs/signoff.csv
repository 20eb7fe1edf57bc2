name,figure,value
cfr,bench_cycles,42850
cfr,bench_latency_cycles,542
cfr,bench_peak_to_tap_cycles,31
cfr,bench_rebuild_cycles,1590
cfr,bench_samples_per_cycle,1
cfr,cell_area_um2,1.76015e+06
cfr,core_area_um2,5.61989e+06
cfr,die_area_um2,5.776e+06
cfr,excepted_endpoints,0
cfr,exceptions,2
cfr,hold_slack_ns,0.136476
cfr,period_ns,8.928
cfr,power_mw,78.8162
cfr,setup_slack_ns,0.40795
cfr,synth_cells,97548
cfr,timed_endpoints,54090
cfr,wire_length_um,4.31243e+06
