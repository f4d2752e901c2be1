# tsu_slice on ASAP7, OpenROAD-flow-scripts settings
export DESIGN_NAME     = tsu_slice
export DESIGN_NICKNAME = tsu_slice
export PLATFORM        = asap7

TSU_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TSU_FLOW   = $(TSU_ROOT)/flow
export TSU_ROOT

# Synthesis
export VERILOG_FILES ?= $(filter-out $(TSU_ROOT)/rtl/tsu_top%,$(sort $(wildcard $(TSU_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(TSU_ROOT)/sdc/tsu_slice.sdc
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export CORNER                  = WC

# Each synchronous reset stays a gate of its own in front of its flop, so
# that ABC cannot fold it into logic that holds an X through reset. The
# hook finds the resets of arrays only if they are read as registers.
export SYNTH_SLANG_ARGS       = --no-implicit-memories
export SYNTH_CANONICALIZE_TCL = $(TSU_FLOW)/lib/reset_gates.tcl

# LVT comes first, so flops and clock buffers are LVT. ICGx1_ASAP7_75t_R in
# the RTL needs RVT loaded.
export ASAP7_USE_VT = LVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Timing corners for every stage after synthesis
# SLVT joins here, for timing repair only. Offered to ABC, it made 36% of the
# cells SLVT against a limit of 28%.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

# Floorplan
# The core is 240 um along the spine, which gives each SRAM pair a 24 um
# channel, and keeps the placed cells near 53% utilization, as the plan's
# Slice outline section derives. A 13 um channel had about 700 nets to take
# out of the SRAM row on M3 and M5, against about 470 tracks, and global
# routing overflowed there.
export DIE_AREA  = 0 0 242.136 142.29
export CORE_AREA = 1.08 1.08 241.056 141.21
export PRE_FLOORPLAN_TCL   = $(TSU_FLOW)/lib/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(TSU_FLOW)/tsu_slice/macros.tcl
export POST_FLOORPLAN_TCL  = $(TSU_FLOW)/lib/scan_swap.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export TAPCELL_TCL         = $(TSU_FLOW)/tsu_slice/tapcell.tcl
export PDN_TCL             = $(TSU_FLOW)/tsu_slice/pdn.tcl

# Routing layers, which placement and repair estimate with too
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PRE_IO_PLACEMENT_TCL = $(TSU_FLOW)/tsu_slice/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(TSU_FLOW)/tsu_slice/credit_return.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
# The middle of the slice, where the write bus and the read data cross,
# fills to the target density, and at 0.60 detailed routing did not converge
# there. 0.45 leaves its cells room.
export PLACE_DENSITY        = 0.45
export GPL_TIMING_DRIVEN    = 1
# Routability mode inflated cells for five rounds without reaching its target
# and cost two minutes. The congestion it saw came from crossbar cells in the
# SRAM row, which the fences and the crossbar strip now keep out.
export GPL_ROUTABILITY_DRIVEN = 0
# The stock step limit of 1.05 diverged (GPL-0307) once the channel fences
# were in, and 1.0 took 8 minutes.
export MAX_PLACE_STEP_COEF    = 1.03
export POST_RESIZE_TCL        = $(TSU_FLOW)/lib/place_repair.tcl
# Repair aims inside the limits, since the routed wires come out longer than
# their estimates. Run 4 left 545 crossbar select pins over the 320 ps slew
# limit at SS, up to 470 ps, and clock gate enables 22 ps short of setup.
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20
export SETUP_SLACK_MARGIN     = 20
export TNS_END_PERCENT        = 5
export PRE_DETAIL_PLACE_TCL   = $(TSU_FLOW)/lib/fence_release.tcl
export POST_DETAIL_PLACE_TCL  = $(TSU_FLOW)/lib/supply_connect.tcl

# Scan chains, stitched by placement once global placement is done, so that
# resizing and legalization see them
export POST_GLOBAL_PLACE_TCL = $(TSU_FLOW)/lib/scan_stitch.tcl
export SCAN_CHAIN_COUNT      = 8
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
# The placement's order is kept apart from the final one, which the clock
# tree stage writes in branch order, so that the stage can run again.
export SCAN_PLACED_CHAIN_FILE = $(WORK_HOME)/views/tsu_slice.placed.chains
export SCAN_CHAIN_FILE        = $(WORK_HOME)/views/tsu_slice.chains

# Clock tree
# cts_prepare.tcl builds every branch below the root and sets CTS_ARGS, so
# the tree builder makes only the root's tree down to the gates and the
# branch buffers. cts_balance.tcl then sizes each branch's buffers.
# The stock repair after the tree times the ports against an ideal clock,
# so it is skipped and cts_finish.tcl repairs once the SDC is read again on
# the built tree.
export PRE_CTS_TCL            = $(TSU_FLOW)/lib/cts_prepare.tcl
export POST_CTS_TCL           = $(TSU_FLOW)/lib/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TSU_SDC                = $(TSU_ROOT)/sdc/tsu_slice.sdc
# In ps. The top's flat timing reads hold inside a slice 4 to 6 ps worse
# than the slice alone, and the margin covers that.
export HOLD_SLACK_MARGIN      = 10

# Routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(TSU_FLOW)/lib/route_adjust.tcl
# The router's last few violations sit at SRAM pin edges and take passes of
# many minutes on one or two threads, so it stops after 20 passes and the ECO
# stage routes those nets again.
export DETAILED_ROUTE_END_ITERATION = 20
# Timing repair also picks SLVT cells, whose rows need SLVT fillers (DPL-0050
# without them).
export FILL_CELLS = $(foreach vt,L R SL,$(addsuffix $(vt),$(FILL_CELLS_T)))

# Final report
export POST_FINAL_REPORT_TCL = $(TSU_FLOW)/lib/final_corners.tcl

# Threads, pinned so runs compare
export NUM_CORES = 12
