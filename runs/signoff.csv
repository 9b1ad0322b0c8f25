name,figure,value
tmu,bench_cycles,3487
tmu,bench_hit_pixels_per_kcycle,1000
tmu,bench_idle_end_ns,3098.61
tmu,bench_idle_start_ns,2831.91
tmu,bench_load_end_ns,2815.46
tmu,bench_load_start_ns,995.68
tmu,bench_max_hit_latency_cycles,23
tmu,cell_area_um2,11395.3
tmu,core_area_um2,23970.7
tmu,die_area_um2,24658.1
tmu,excepted_endpoints,340
tmu,exceptions,10
tmu,hold_slack_ns,0.00301
tmu,max_delays_ns,9.889
tmu,period_ns,0.889
tmu,power_mw,67.5947
tmu,setup_slack_ns,0.006371
tmu,synth_cells,73618
tmu,timed_endpoints,46114
tmu,wire_length_um,391185
