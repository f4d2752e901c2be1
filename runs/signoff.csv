name,figure,value
tsu_slice,bench_line_reads_per_100_cycles,200
tsu_slice,bench_line_writes_per_100_cycles,200
tsu_slice,bench_mbist_cycles,2719
tsu_slice,bench_read_latency_cycles,4
tsu_slice,bench_reservations_per_100_cycles,400
tsu_slice,bench_wake_latency_cycles,4
tsu_slice,cell_area_um2,6980.83
tsu_slice,core_area_um2,33627.8
tsu_slice,die_area_um2,34453.5
tsu_slice,excepted_endpoints,8345
tsu_slice,exceptions,21
tsu_slice,hold_slack_ns,-0.027539
tsu_slice,max_delays_ns,1.111
tsu_slice,period_ns,1.111
tsu_slice,power_mw,59.6421
tsu_slice,setup_slack_ns,-0.019312
tsu_slice,synth_cells,44211
tsu_slice,timed_endpoints,53072
tsu_slice,wire_length_um,616139
