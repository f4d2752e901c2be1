include = "signoff/tsu_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[files]
synth = "build/tsu_top/results/asap7/tsu_top/base/1_2_yosys.v"
odb = "build/tsu_top/results/asap7/tsu_top/base/6_final.odb"
gds = "build/tsu_top/results/asap7/tsu_top/base/6_final.gds"

# Each mode reads its case analysis first, then the shared constraints.
[[mode]]
name = "func"
sdc = ["sdc/tsu_top_func.sdc", "sdc/tsu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tsu_top_shift.sdc", "sdc/tsu_top.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/tsu_top_capture.sdc", "sdc/tsu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/tsu_top_mbist.sdc", "sdc/tsu_top.sdc"]

[[mode]]
name = "jtag"
sdc = ["sdc/tsu_top_jtag.sdc", "sdc/tsu_top.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asserted at the pin, released through tsu_reset_sync in clk and ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture", "jtag"]
reason = "with test_mode set, or free as in jtag mode, the pins drive the synchronous resets past the synchronizers, as the tester needs"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "clears the TAP registers directly; TMS held high keeps Test-Logic-Reset across a release next to a TCK edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control_q", "u_mbist_sequencer.done", "u_mbist_sequencer.running"]
reason = "MBIST_CTRL into clk, and MBIST done and running back into tck, each through tsu_sync"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
reason = "SCAN_CFG is written through the TAP before the scan clocks start and held for the whole test"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "tsu_slice"
lef = "build/tsu_slice/views/tsu_slice.lef"
gds = "build/tsu_slice/views/tsu_slice.gds"
lib = { slow = "build/tsu_slice/views/tsu_slice_slow.lib", typical = "build/tsu_slice/views/tsu_slice_typical.lib", fast = "build/tsu_slice/views/tsu_slice_fast.lib" }

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching puts at every hop between clock branches, transparent while clk is low"
