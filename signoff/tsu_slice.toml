include = "signoff/tsu_slice.limits.toml"
design = "designs/tsu_slice.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The final database is the ECO stage's output; a run can be judged by
# pointing results at another folder with -D.
[vars]
synthesis = "build/tsu_slice/results/asap7/tsu_slice/base"
results = "build/tsu_slice/results/asap7/tsu_slice/eco"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Each mode reads its case analysis first, then the shared constraints.
[[mode]]
name = "func"
sdc = ["sdc/tsu_slice_func.sdc", "sdc/tsu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tsu_slice_shift.sdc", "sdc/tsu_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/tsu_slice_capture.sdc", "sdc/tsu_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/tsu_slice_mbist.sdc", "sdc/tsu_slice.sdc"]

# Slice port budgets, as the plan's Timing budgets section derives them
[[timing.port]]
name = ["prod_*", "cons_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.495]

[[timing.port]]
name = ["crd_*", "mbist_cmd_*", "mbist_fail*", "scan_*", "ring_in_*", "ring_out_*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# In shift the tester drives the resets on the 10 ns clocks, with the same
# split as the scan ports.
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
modes = ["shift"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asserted at the pin, released through tsu_reset_sync in clk and ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the synchronizers out, so the tester drives the synchronous resets from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "MBIST_CTRL in the TAP, on tck, through tsu_sync into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.copy_request", "u_config.copy_taken", "u_config.error_request", "u_ring_stage.copy_publish", "u_ring_stage.error_acknowledge"]
reason = "handshake levels of the configuration copy and the error count, each through tsu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stage.copy_data"]
to = ["u_config.base_q", "u_config.size_q", "u_config.control_q", "u_config.ring_reset", "u_config.ring_usable"]
reason = "the ring_clk copy register is loaded as publish rises and holds still while publish is up, and the clk side loads it on the synchronized publish"

[[crossing]]
scheme = "qualified"
from = ["u_config.error_sample"]
to = ["u_ring_stage.error_q"]
reason = "the clk side holds its error sample while the request is up, and ring_clk loads it on the synchronized request"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top"


# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each hop between clocks or clock tree branches, open while the launching clock is low"

# Peak power is MBIST with every SRAM cycling, each taken at 4 mW, as the
# specification's IR-drop target asks.
[power]
mode = "mbist"
workload = "test=mbist"
macro_mw.fakeram_256x128 = 4.0
