name,figure,value
tsu_slice,bench_line_reads_per_100_cycles,200
tsu_slice,bench_line_writes_per_100_cycles,200
tsu_slice,bench_mbist_cycles,2719
tsu_slice,bench_read_latency_cycles,4
tsu_slice,bench_reservations_per_100_cycles,400
tsu_slice,bench_wake_latency_cycles,4
tsu_slice,cell_area_um2,6758.97
tsu_slice,core_area_um2,33627.8
tsu_slice,die_area_um2,34453.5
tsu_slice,excepted_endpoints,3388
tsu_slice,exceptions,26
tsu_slice,hold_slack_ns,0.005993
tsu_slice,max_delays_ns,1.111
tsu_slice,period_ns,1.111
tsu_slice,power_mw,57.5667
tsu_slice,setup_slack_ns,-0.109937
tsu_slice,synth_cells,45321
tsu_slice,timed_endpoints,54530
tsu_slice,wire_length_um,648152
