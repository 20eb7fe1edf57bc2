name,figure,value
cfr125,bench_cycles,42850
cfr125,bench_latency_cycles,542
cfr125,bench_peak_to_tap_cycles,31
cfr125,bench_rebuild_cycles,1590
cfr125,bench_samples_per_cycle,1
cfr125,cell_area_um2,1.75161e+06
cfr125,core_area_um2,5.61989e+06
cfr125,die_area_um2,5.776e+06
cfr125,excepted_endpoints,0
cfr125,exceptions,2
cfr125,hold_slack_ns,0.039812
cfr125,period_ns,8
cfr125,power_mw,75.0635
cfr125,setup_slack_ns,0.096899
cfr125,synth_cells,98307
cfr125,timed_endpoints,54188
cfr125,wire_length_um,4.30602e+06
