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
tsu_top,bench_line_reads_per_100_cycles,200
tsu_top,bench_line_writes_per_100_cycles,200
tsu_top,bench_mbist_cycles,2719
tsu_top,bench_read_latency_cycles,4
tsu_top,bench_reservations_per_100_cycles,400
tsu_top,bench_wake_latency_cycles,4
tsu_top,cell_area_um2,3971.46
tsu_top,core_area_um2,307593
tsu_top,die_area_um2,310429
tsu_top,excepted_endpoints,4360
tsu_top,exceptions,25
tsu_top,hold_slack_ns,-0.077429
tsu_top,max_delays_ns,1.111
tsu_top,period_ns,1.111
tsu_top,power_mw,466.609
tsu_top,setup_slack_ns,-0.010671
tsu_top,synth_cells,18488
tsu_top,timed_endpoints,66256
tsu_top,wire_length_um,271919
