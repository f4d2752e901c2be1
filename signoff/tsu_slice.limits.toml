# Tensor sync unit, one slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "bench_reservations_per_100_cycles"
min = 400

[[goal]]
figure = "bench_line_writes_per_100_cycles"
min = 200

[[goal]]
figure = "bench_line_reads_per_100_cycles"
min = 200

[[goal]]
figure = "bench_wake_latency_cycles"
max = 5

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

# Outline fixed at RTL freeze: 242.136 x 142.29 um die, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 34453
max = 34454
