name,figure,value
cfr,bench_cycles,42850
cfr,bench_latency_cycles,542
cfr,bench_peak_to_tap_cycles,31
cfr,bench_rebuild_cycles,1590
cfr,bench_samples_per_cycle,1
cfr,cell_area_um2,1.72246e+06
cfr,core_area_um2,5.61989e+06
cfr,die_area_um2,5.776e+06
cfr,excepted_endpoints,0
cfr,exceptions,2
cfr,hold_slack_ns,0.048976
cfr,period_ns,8.928
cfr,power_mw,78.1651
cfr,setup_slack_ns,0.319509
cfr,synth_cells,97548
cfr,timed_endpoints,54090
cfr,wire_length_um,4.27841e+06
cfr_eco,bench_cycles,42850
cfr_eco,bench_latency_cycles,542
cfr_eco,bench_peak_to_tap_cycles,31
cfr_eco,bench_rebuild_cycles,1590
cfr_eco,bench_samples_per_cycle,1
cfr_eco,cell_area_um2,1.72282e+06
cfr_eco,core_area_um2,5.61989e+06
cfr_eco,die_area_um2,5.776e+06
cfr_eco,excepted_endpoints,0
cfr_eco,exceptions,2
cfr_eco,hold_slack_ns,0.048976
cfr_eco,period_ns,8.928
cfr_eco,power_mw,78.1785
cfr_eco,setup_slack_ns,0.319475
cfr_eco,synth_cells,97804
cfr_eco,timed_endpoints,54090
cfr_eco,wire_length_um,4.28061e+06
