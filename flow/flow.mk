# Implementation targets, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SLICE_WORK    = $(abspath build/tsu_slice)
TOP_WORK      = $(abspath build/tsu_top)
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tsu_slice/base
TOP_RESULTS   = $(TOP_WORK)/results/asap7/tsu_top/base

# The flow's own rules are not safe in parallel (one recipe writes both a
# stage's database and its SDC), so it always runs with -j1, also when CI
# starts this make beside the function checks.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and the rest is the platform's own list.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_SLICE = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/tsu_slice/config.mk) \
	WORK_HOME=$(SLICE_WORK) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_TOP   = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/tsu_top/config.mk) \
	WORK_HOME=$(TOP_WORK) DONT_USE_CELLS="$(FLOW_DONT_USE)"
OPENROAD   = openroad -no_init -no_splash -exit

.PHONY: synth-slice gp-slice check-gp-slice place-slice synth-top early early-slice early-top check-floorplan slice-picture slice-routed-picture slice-report cts-slice cts-report route-slice eco-slice slice-views

synth-slice:
	$(ORFS_SLICE) synth
	COUNT_IN=$(SLICE_RESULTS)/1_synth.odb COUNT_OUT=$(SLICE_WORK)/cells_synth.txt \
		$(OPENROAD) -threads 1 flow/lib/count_cells.tcl

# Through global placement, where the scan chains are stitched. CI stops
# here, and the stamp lets its checks start together on this database.
SLICE_GP = $(SLICE_RESULTS)/3_3_place_gp.odb

gp-slice: synth-slice
	rm -f $(SLICE_WORK)/gp.ok
	$(ORFS_SLICE) 3_3_place_gp
	touch $(SLICE_WORK)/gp.ok

$(SLICE_WORK)/gp.ok:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) gp-slice

# Placed checks on the global placement. The cells that placement adds join
# the supplies only in detailed placement, so the checks read a copy on
# which supply_connect.tcl has run.
check-gp-slice: $(SLICE_WORK)/gp.ok
	COUNT_IN=$(SLICE_GP) COUNT_OUT=$(SLICE_WORK)/cells_gp.txt \
		$(OPENROAD) -threads 1 flow/lib/count_cells.tcl
	JOIN_IN=$(SLICE_GP) JOIN_OUT=$(SLICE_WORK)/gp_joined.odb \
		$(OPENROAD) -threads 1 flow/lib/supply_join.tcl
	PLACED_STAGE=global PLACED_ODB=$(SLICE_WORK)/gp_joined.odb PLACED_SDC=sdc/tsu_slice.sdc \
		$(OPENROAD) -threads 8 flow/lib/check_placed.tcl | tee $(SLICE_WORK)/check_gp.log
	grep -q '^PLACED CHECKS PASS' $(SLICE_WORK)/check_gp.log

# Through detailed placement, then the placed checks. A stage that fails
# stops make, and so does any finding of the checks. The stamp lets the
# later targets use a placement that passed without checking it again.
place-slice: synth-slice
	rm -f $(SLICE_WORK)/placed.ok
	$(ORFS_SLICE) place
	COUNT_IN=$(SLICE_RESULTS)/3_place.odb COUNT_OUT=$(SLICE_WORK)/cells_placed.txt \
		$(OPENROAD) -threads 1 flow/lib/count_cells.tcl
	PLACED_ODB=$(SLICE_RESULTS)/3_place.odb PLACED_SDC=sdc/tsu_slice.sdc \
		$(OPENROAD) -threads 8 flow/lib/check_placed.tcl | tee $(SLICE_WORK)/check_placed.log
	grep -q '^PLACED CHECKS PASS' $(SLICE_WORK)/check_placed.log
	touch $(SLICE_WORK)/placed.ok

$(SLICE_WORK)/placed.ok:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place-slice

# The top's slices are black boxes, so synthesis stops at the netlist.
synth-top:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v
	COUNT_IN=$(TOP_RESULTS)/1_2_yosys.v COUNT_OUT=$(TOP_WORK)/cells_synth.txt \
		$(OPENROAD) -threads 1 flow/lib/count_cells.tcl

# The slice is judged on its global placement, the top on its netlist. The
# top's run overlaps the slice's placement, so it takes 4 cores. The slice's
# run comes last and takes 12, one for each mode and corner.
early: early-slice early-top

early-slice: $(SLICE_WORK)/gp.ok
	signoff run signoff/tsu_slice.toml --early $(SLICE_GP) -j 12

early-top: synth-top
	signoff run signoff/tsu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 4

check-floorplan: $(SLICE_WORK)/gp.ok
	CHECK_STAGE=global CHECK_ODB=$(SLICE_GP) CHECK_CONFIG=flow/tsu_slice/config.mk \
		$(OPENROAD) -threads 1 scripts/check_floorplan.tcl

# Picture of the placed slice, cells coloured by unit
slice-picture: $(SLICE_WORK)/placed.ok
	BOXES_ODB=$(SLICE_RESULTS)/3_place.odb BOXES_OUT=$(SLICE_WORK)/placed_boxes.txt \
		$(OPENROAD) -threads 1 flow/lib/layout_boxes.tcl
	python3 flow/lib/layout_picture.py $(SLICE_WORK)/placed_boxes.txt runs/tsu_slice_placed.png

# Picture of the routed slice for runs/ and the README, drawn by KLayout from
# its GDS, signal metal from M2 to M4 (M5 and M6 also carry the grid)
SLICE_PICTURE_GDS ?= $(SLICE_RESULTS)/6_final.gds
slice-routed-picture:
	test -s $(SLICE_PICTURE_GDS)
	$(PYTHON_EXE) flow/lib/layout_image.py $(SLICE_PICTURE_GDS) \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/tsu_slice_routed.png 900 M2,M3,M4

# Placed timing by unit and a global-route congestion estimate, outside CI
slice-report: $(SLICE_WORK)/placed.ok
	PLACED_ODB=$(SLICE_RESULTS)/3_place.odb PLACED_SDC=sdc/tsu_slice.sdc REPORT_DIR=$(SLICE_WORK)/placed_reports \
		$(OPENROAD) -threads 8 flow/lib/report_placed.tcl

# Clock tree, on a placement that passed its checks
cts-slice: $(SLICE_WORK)/placed.ok
	$(ORFS_SLICE) cts

# Clock tree figures: insertion by kind of sink, skew, levels and buffers,
# one session a corner
cts-report:
	for corner in slow fast; do \
	  TREE_ODB=$(SLICE_RESULTS)/4_1_cts.odb TREE_CORNER=$$corner TREE_SDC=sdc/tsu_slice.sdc \
	  TREE_OUT=$(SLICE_WORK)/tree_$$corner.txt TREE_SINKS=$(SLICE_WORK)/tree_sinks_$$corner.txt \
	    $(OPENROAD) -threads 3 flow/lib/report_tree.tcl || exit 1; \
	done

# Global route (which stops on overflow), detailed route, fill, the final
# report and the GDS
route-slice: $(SLICE_WORK)/placed.ok
	$(ORFS_SLICE) finish

# ECO on the routed database, written as the variant eco, from which the
# flow's final report and GDS steps run again
ECO_RESULTS = $(SLICE_WORK)/results/asap7/tsu_slice/eco
ORFS_ECO    = $(ORFS_SLICE) FLOW_VARIANT=eco
eco-slice: route-slice
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) ECO_SOURCE=$(SLICE_RESULTS) ECO_DRC_REPORT=$(SLICE_WORK)/reports/asap7/tsu_slice/base/5_route_drc.rpt \
		RUN_SCRIPT=$(abspath flow/tsu_slice/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

# Hand-off views for the top, from the slice after its ECO. Each Liberty
# corner is written in a session of its own.
SLICE_VIEWS = $(SLICE_WORK)/views
slice-views: eco-slice
	mkdir -p $(SLICE_VIEWS)
	for view in slow:SS typical:TT fast:FF; do \
	  VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_SDC=sdc/tsu_slice.sdc \
	  VIEW_CORNER=$${view#*:} VIEW_LIB=$(SLICE_VIEWS)/tsu_slice_$${view%:*}.lib \
	    $(OPENROAD) -threads 8 flow/lib/block_liberty.tcl || exit 1; \
	done
	VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_LEF=$(SLICE_VIEWS)/tsu_slice.lef \
		$(OPENROAD) -threads 1 flow/lib/block_abstract.tcl
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_LEF=$(SLICE_VIEWS)/tsu_slice.lef \
		$(OPENROAD) -threads 1 flow/lib/check_band_open.tcl
	cp $(ECO_RESULTS)/6_final.gds $(SLICE_VIEWS)/tsu_slice.gds
	cp $(ECO_RESULTS)/6_final.v $(SLICE_VIEWS)/tsu_slice.v
	cp $(ECO_RESULTS)/6_final.spef $(SLICE_VIEWS)/tsu_slice.spef
	test -s $(SLICE_VIEWS)/tsu_slice.chains
