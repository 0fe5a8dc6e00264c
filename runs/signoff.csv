name,figure,value
aurichalcite_sr,bench_idle_end_ns,41205.2
aurichalcite_sr,bench_idle_start_ns,37414.6
aurichalcite_sr,bench_latency_cycles,16
aurichalcite_sr,bench_out_gpixel_per_s,4.2508
aurichalcite_sr,bench_power_end_ns,42576
aurichalcite_sr,bench_power_start_ns,37615.1
aurichalcite_sr,bench_trailing_latency_cycles,17
aurichalcite_sr,cell_area_um2,7426.16
aurichalcite_sr,core_area_um2,30253.8
aurichalcite_sr,die_area_um2,31788
aurichalcite_sr,excepted_endpoints,412
aurichalcite_sr,exceptions,15
aurichalcite_sr,hold_slack_ns,0.003131
aurichalcite_sr,max_delays_ns,0.941
aurichalcite_sr,period_ns,0.941
aurichalcite_sr,power_mw,22.6042
aurichalcite_sr,setup_slack_ns,0.006077
aurichalcite_sr,synth_cells,44984
aurichalcite_sr,timed_endpoints,32569
aurichalcite_sr,wire_length_um,427869
