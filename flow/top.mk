# Top-level flow targets, included by the top Makefile

# The slice's hand-off views, read by every stage after synthesis. The GDS
# is only merged at the end.
SLICE_VIEWS ?= $(abspath build/tsu_slice/views)
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/,tsu_slice.lef tsu_slice_slow.lib tsu_slice_fast.lib)
ORFS_TOP_VIEWS = $(ORFS_TOP) SLICE_VIEWS=$(SLICE_VIEWS)
TOP_VIEWS = $(TOP_WORK)/views

.PHONY: early-slice-views top-slice-views place-top grt-top route-top power-sources top-views top-picture

# Early slice views
# The top can start from the slice's clock tree database before the slice is
# routed: an abstract with the reserved M6 bands open, and slow and fast
# models on wires estimated from placement. Their timing is an estimate and
# they have no GDS, so they serve up to grt-top. Use them with
# SLICE_VIEWS=$(EARLY_VIEWS).
EARLY_VIEWS ?= $(TOP_WORK)/early_slice_views
early-slice-views: $(SLICE_WORK)/placed.ok
	test -s $(SLICE_RESULTS)/4_cts.odb
	mkdir -p $(EARLY_VIEWS)
	for view in slow:SS fast:FF; do \
	  VIEW_ODB=$(SLICE_RESULTS)/4_cts.odb VIEW_SDC=sdc/tsu_slice.sdc \
	  VIEW_CORNER=$${view#*:} VIEW_LIB=$(EARLY_VIEWS)/tsu_slice_$${view%:*}.lib \
	    $(OPENROAD) -threads 4 flow/lib/block_liberty.tcl || exit 1; \
	done
	VIEW_ODB=$(SLICE_RESULTS)/4_cts.odb VIEW_LEF=$(EARLY_VIEWS)/tsu_slice.lef \
		$(OPENROAD) -threads 1 flow/lib/block_abstract.tcl
	CHECK_ODB=$(SLICE_RESULTS)/4_cts.odb CHECK_LEF=$(EARLY_VIEWS)/tsu_slice.lef \
		$(OPENROAD) -threads 1 flow/lib/check_band_open.tcl
	cp $(SLICE_WORK)/views/tsu_slice.chains $(EARLY_VIEWS)/

top-slice-views:
	@for view in $(SLICE_VIEW_FILES); do \
	  test -s $$view || { echo "missing slice view $$view"; exit 1; }; \
	done

# Through detailed placement, with the top's scan chains stitched
place-top: synth-top top-slice-views
	$(ORFS_TOP_VIEWS) place
	test -s $(TOP_RESULTS)/tsu_top.placed.chains

# Clock tree and global route, which stops on overflow
grt-top: place-top
	$(ORFS_TOP_VIEWS) grt
	test -s $(TOP_RESULTS)/tsu_top.chains

# Detailed route, fill, the final report and the GDS with the slices, then
# the bumps of the routed grid as sign-off's power sources. The sources are
# committed in the sign-off configuration, so the build only compares them;
# make power-sources writes them anew after a change to the grid or die.
route-top: grt-top
	test -s $(SLICE_VIEWS)/tsu_slice.gds
	$(ORFS_TOP_VIEWS) finish
	test -s $(TOP_RESULTS)/6_final.gds
	BUMPS_ODB=$(TOP_RESULTS)/6_final.odb BUMPS_TOML=signoff/tsu_top.toml BUMPS_OUT=$(TOP_WORK)/tsu_top.toml \
		$(OPENROAD) -threads 1 flow/tsu_top/bumps.tcl
	cmp $(TOP_WORK)/tsu_top.toml signoff/tsu_top.toml || \
		{ echo "the bumps of the routed grid differ from signoff/tsu_top.toml: run make power-sources"; exit 1; }

power-sources:
	test -s $(TOP_RESULTS)/6_final.odb
	BUMPS_ODB=$(TOP_RESULTS)/6_final.odb BUMPS_TOML=signoff/tsu_top.toml BUMPS_OUT=$(TOP_WORK)/tsu_top.toml \
		$(OPENROAD) -threads 1 flow/tsu_top/bumps.tcl
	cp $(TOP_WORK)/tsu_top.toml signoff/tsu_top.toml

top-views: route-top
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_RESULTS)/tsu_top.chains $(TOP_VIEWS)/
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/tsu_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/tsu_top.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/tsu_top.gds
	grep -c '^chain ' $(TOP_VIEWS)/tsu_top.chains | grep -qx 16

# Picture of the routed top for runs/, drawn by KLayout from the merged GDS,
# signal metal from M2 to M4, since M5 and M7 carry the grid straps that hid
# everything else
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
top-picture:
	test -s $(TOP_RESULTS)/6_final.gds
	$(PYTHON_KLAYOUT) flow/lib/layout_image.py $(TOP_RESULTS)/6_final.gds \
		$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/tsu_top_routed.png 1200 M2,M3,M4
