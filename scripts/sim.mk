# Own simulations: scan shift and MBIST on the final netlists, four-state reset

SIM_BUILD         ?= build/sim
SIM_TOP_NETLIST   ?= build/tsu_top/views/tsu_top.v
SIM_SLICE_NETLIST ?= build/tsu_slice/views/tsu_slice.v
SIM_TOP_CHAINS    ?= build/tsu_top/views/tsu_top.chains
SIM_SLICE_CHAINS  ?= build/tsu_slice/views/tsu_slice.chains
SIM_PLATFORM      ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

SIM_ENV = SIM_BUILD=$(abspath $(SIM_BUILD)) \
	SIM_TOP_NETLIST=$(abspath $(SIM_TOP_NETLIST)) SIM_SLICE_NETLIST=$(abspath $(SIM_SLICE_NETLIST)) \
	SIM_TOP_CHAINS=$(abspath $(SIM_TOP_CHAINS)) SIM_SLICE_CHAINS=$(abspath $(SIM_SLICE_CHAINS)) \
	SIM_PLATFORM=$(SIM_PLATFORM)

.PHONY: scan-sim mbist-sim reset-sim reset-sim-gate sim-failing-cases

scan-sim:
	$(SIM_ENV) scripts/scan_sim.sh

mbist-sim:
	$(SIM_ENV) scripts/mbist_sim.sh

reset-sim:
	$(SIM_ENV) scripts/reset_sim.sh rtl

reset-sim-gate:
	$(SIM_ENV) scripts/reset_sim.sh gate

# Each simulation must reject its failing case from tests/cases
sim-failing-cases:
	$(SIM_ENV) scripts/scan_sim.sh --expect-fail tests/cases/scan_drop_flop.awk
	$(SIM_ENV) scripts/mbist_sim.sh --expect-fail tests/cases/mbist_unexpected_fault.args
	$(SIM_ENV) scripts/reset_sim.sh rtl --expect-fail tests/cases/reset_x_output.sv
	$(SIM_ENV) scripts/reset_sim.sh rtl --expect-fail tests/cases/reset_scan_out_floating.sv
