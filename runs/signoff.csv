name,figure,value
occ,bench_clusters_per_cycle,1.794
occ,bench_cycles,5689
occ,bench_latency_cycles,9
occ,bench_window_end_ns,4805.49
occ,bench_window_start_ns,1249.49
occ,cell_area_um2,7484.63
occ,core_area_um2,41273.6
occ,die_area_um2,43376.6
occ,excepted_endpoints,740
occ,exceptions,14
occ,hold_slack_ns,0.005542
occ,max_delays_ns,0.889
occ,period_ns,0.889
occ,power_mw,82.4724
occ,setup_slack_ns,0.01083
occ,synth_cells,51917
occ,timed_endpoints,28360
occ,wire_length_um,565669
