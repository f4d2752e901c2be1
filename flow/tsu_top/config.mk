# tsu_top on ASAP7, OpenROAD-flow-scripts settings
export DESIGN_NAME     = tsu_top
export DESIGN_NICKNAME = tsu_top
export PLATFORM        = asap7

TSU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TSU_FLOW  = $(TSU_ROOT)/flow
export TSU_ROOT

# Synthesis
# The slices are hardened apart, so tsu_slice is read for its ports and kept
# as a black box. The reader still needs every module below it, the SRAM's
# Liberty cell among them.
export VERILOG_FILES ?= $(sort $(wildcard $(TSU_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES        = tsu_slice
export SYNTH_CANONICALIZE_TCL  = $(TSU_ROOT)/flow/tsu_top/canonicalize.tcl
export SDC_FILE                = $(TSU_ROOT)/sdc/tsu_top.sdc
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slice views
# They join from the netlist database on, when top.mk passes SLICE_VIEWS,
# so that synthesis alone runs without them.
ifneq ($(SLICE_VIEWS),)
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/tsu_slice.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS   = $(SLICE_VIEWS)/tsu_slice.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(SLICE_VIEWS)/tsu_slice_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(SLICE_VIEWS)/tsu_slice_fast.lib
endif
export SLICE_VIEWS
export TOP_SDC = $(TSU_ROOT)/sdc/tsu_top.sdc

# Floorplan
# Eight slices of 242.136 x 142.29 um in two rows of four, 11.88 um channels
# (the widest under 12 um on the 0.432 um grid of sites and M5 tracks), a
# 10.8 um spine and a 5.4 um port strip along each long edge. The core is one
# grid step wider than the rows.
export DIE_AREA  = 0 0 1006.776 308.34
export CORE_AREA = 1.08 1.08 1005.696 307.26
export PRE_FLOORPLAN_TCL   = $(TSU_FLOW)/lib/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(TSU_FLOW)/tsu_top/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TSU_FLOW)/tsu_top/slices.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export TAPCELL_TCL         = $(TSU_FLOW)/tsu_top/tapcell.tcl
export PDN_TCL             = $(TSU_FLOW)/tsu_top/pdn.tcl

# Routing layers
# M7 is the only layer that crosses a slice, and M8 and M9 carry power.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PRE_IO_PLACEMENT_TCL  = $(TSU_FLOW)/tsu_top/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TSU_FLOW)/tsu_top/scan_stitch.tcl
# Stitching writes the placement order, and the clock tree stage the final
# order by branch, so that the stage can run again.
export SCAN_PLACED_CHAIN_FILE = $(RESULTS_DIR)/tsu_top.placed.chains
export SCAN_CHAIN_FILE        = $(RESULTS_DIR)/tsu_top.chains
export POST_RESIZE_TCL       = $(TSU_FLOW)/lib/place_repair.tcl
export TNS_END_PERCENT       = 5
# Slew and capacitance are repaired with a margin, since the credit queues'
# nets came out of detailed routing longer than estimated (129 pins over the
# slew limit at SS, up to 412 ps).
export SLEW_MARGIN           = 30
export CAP_MARGIN            = 20
export POST_DETAIL_PLACE_TCL = $(TSU_FLOW)/lib/supply_connect.tcl

# Clock tree
# Timing repair after the tree runs in POST_CTS_TCL, on the SDC read again,
# so that port budgets count from the built tree.
export PRE_CTS_TCL            = $(TSU_FLOW)/tsu_top/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TSU_FLOW)/tsu_top/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
# cts_setup.tcl builds the clk trunk, the slice branches and the branches of
# the register copies itself, and names the copies' roots and the other two
# clocks to the tree builder.
# Clusters are kept within 40 um. Without that limit the TAP's status
# synchronizers, which stand beside the slices along the whole spine, hung
# on leaves up to 250 um long, with a clock slew of 157 ps at TT.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 40 -repair_clock_nets \
	-buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Routing and finish
# Timing repair also picks SLVT cells, whose rows need SLVT fillers (DPL-0050
# without them).
export FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),$(FILL_CELLS_T)))
export PRE_GLOBAL_ROUTE_TCL = $(TSU_FLOW)/tsu_top/route_adjust.tcl
export PRE_FINAL_REPORT_TCL = $(TSU_FLOW)/tsu_top/final_rc.tcl
export SKIP_REPORT_METRICS  = 1

# Threads, pinned so runs compare
export NUM_CORES = 8
