# Tensor sync unit, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["prod_*", "cons_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_mbist_cycles"
max = 3000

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
