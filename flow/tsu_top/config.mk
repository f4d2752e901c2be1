# tsu_top on ASAP7, OpenROAD-flow-scripts settings
export DESIGN_NAME     = tsu_top
export DESIGN_NICKNAME = tsu_top
export PLATFORM        = asap7

TSU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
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
