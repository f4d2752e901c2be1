# Own checks on the final views and databases of both levels, and the bad
# inputs that each of them must fail on

.PHONY: checks check-cases flat-timing skew chain-balance slvt utilization check-top-floorplan
.PHONY: flat-timing-case skew-case chain-balance-case slvt-case utilization-case check-top-floorplan-case check-floorplan-case
.PHONY: placed-check placed-check-case band-check-case scan-defs scan-defs-case

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CHECKS_OUT ?= build/checks
CHECK_TIMEOUT ?= 3600
STA ?= sta -no_init -no_splash
OPENROAD_CHECK ?= openroad -no_init -no_splash -exit -threads 2

SLICE_VIEWS      ?= build/tsu_slice/views
TOP_VIEWS        ?= build/tsu_top/views
SLICE_NETLIST    ?= $(SLICE_VIEWS)/tsu_slice.v
SLICE_SPEF       ?= $(SLICE_VIEWS)/tsu_slice.spef
SLICE_CHAINS     ?= $(SLICE_VIEWS)/tsu_slice.chains
TOP_NETLIST      ?= $(TOP_VIEWS)/tsu_top.v
TOP_SPEF         ?= $(TOP_VIEWS)/tsu_top.spef
TOP_CHAINS       ?= $(TOP_VIEWS)/tsu_top.chains
SLICE_FINAL_ODB  ?= build/tsu_slice/results/asap7/tsu_slice/eco/6_final.odb
SLICE_FINAL_SPEF ?= build/tsu_slice/results/asap7/tsu_slice/eco/6_final.spef
TOP_FINAL_ODB    ?= build/tsu_top/results/asap7/tsu_top/base/6_final.odb
TOP_CONFIG       ?= flow/tsu_top/config.mk

CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A missing input fails the check before any tool starts.
check_inputs = for file in $(1); do test -s $$file || { echo "FAIL  missing input $$file"; exit 1; }; done

# Runs a check that must fail, and passes when its log shows the expected
# rule failing. A crash or a missing file does not count.
expect_failure = if $(1) > $(2) 2>&1; then echo "FAIL  the check passed on a bad input, see $(2)"; exit 1; fi; \
	grep -q -- $(3) $(2) || { echo "FAIL  the check stopped without the expected finding $(3), see $(2)"; exit 1; }; \
	echo "PASS  the bad input fails as expected: $$(grep -m1 -- $(3) $(2))"

# Every check runs, in this order since skew reads the flat timing figures,
# and any failure fails the whole.
CHECK_TARGETS = flat-timing skew chain-balance slvt utilization check-top-floorplan
CASE_TARGETS = flat-timing-case skew-case chain-balance-case slvt-case utilization-case check-top-floorplan-case check-floorplan-case \
	placed-check-case band-check-case scan-defs-case

checks:
	failed=""; for target in $(CHECK_TARGETS); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; echo "CHECKS PASS"

check-cases:
	failed=""; for target in $(CASE_TARGETS); do $(CHECK_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "CHECK CASES FAIL:$$failed"; exit 1; fi; echo "CHECK CASES PASS"

# Flat timing
# One sta session for each mode and corner, one after the other on two
# threads. A session that stops leaves no figures, which the summary fails.
FLAT_MODES     ?= func shift capture mbist jtag
FLAT_CORNERS   ?= slow fast
FLAT_THREADS   ?= 2
FLAT_EXTRA_SDC ?=
FLAT_WORK       = $(CHECKS_OUT)/flat
FLAT_FIGURES    = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_WORK)/$(mode)_$(corner).txt))

flat-timing:
	@$(call check_inputs,$(SLICE_NETLIST) $(SLICE_SPEF) $(TOP_NETLIST) $(TOP_SPEF) signoff/tsu_top.toml)
	mkdir -p $(FLAT_WORK)
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    rm -f $(FLAT_WORK)/$${mode}_$$corner.txt; \
	    echo "flat timing: $$mode at $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(FLAT_WORK) FLAT_FIGURES=$(FLAT_WORK)/$${mode}_$$corner.txt \
	    FLAT_CONFIG=signoff/tsu_top.toml FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	    SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	    timeout $(CHECK_TIMEOUT) $(STA) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	      > $(FLAT_WORK)/$${mode}_$$corner.log 2>&1 || echo "session stopped, see $(FLAT_WORK)/$${mode}_$$corner.log"; \
	  done; \
	done
	FLAT_SUMMARY="$(FLAT_FIGURES)" FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
	  tclsh scripts/flat_timing.tcl | tee $(FLAT_WORK)/summary.txt

flat-timing-case:
	mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,$(CHECK_MAKE) flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_EXTRA_SDC=tests/cases/flat_timing_uncertainty.sdc CHECKS_OUT=$(CHECKS_OUT)/case_flat,$(CHECKS_OUT)/flat_timing_case.log,'FAIL  func slow: setup slack')
	@$(call expect_failure,$(CHECK_MAKE) flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  TOP_SPEF=tests/cases/flat_timing_no_top_wires.spef CHECKS_OUT=$(CHECKS_OUT)/case_flat_spef,$(CHECKS_OUT)/flat_timing_spef_case.log,'unannotated drivers')

# Skew
# The slice's own skew from its routed database, one session a corner, and
# the unit's from the arrivals that the flat timing sessions wrote, so
# flat-timing runs first.
SKEW_CORNERS   ?= slow fast
SKEW_SDC       ?= sdc/tsu_slice_func.sdc sdc/tsu_slice.sdc
SKEW_EXTRA_SDC ?=
SKEW_WORK       = $(CHECKS_OUT)/skew

skew:
	@$(call check_inputs,$(SLICE_FINAL_ODB) $(SLICE_FINAL_SPEF))
	mkdir -p $(SKEW_WORK)
	for corner in $(SKEW_CORNERS); do \
	  rm -f $(SKEW_WORK)/slice_$$corner.txt; \
	  SKEW_CORNER=$$corner SKEW_ODB=$(SLICE_FINAL_ODB) SKEW_SPEF=$(SLICE_FINAL_SPEF) SKEW_SDC="$(SKEW_SDC)" \
	  SKEW_EXTRA_SDC="$(SKEW_EXTRA_SDC)" SKEW_FIGURES=$(SKEW_WORK)/slice_$$corner.txt \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD_CHECK) scripts/skew.tcl > $(SKEW_WORK)/slice_$$corner.log 2>&1 \
	    || echo "session stopped, see $(SKEW_WORK)/slice_$$corner.log"; \
	done
	SKEW_SUMMARY="$(foreach corner,$(SKEW_CORNERS),$(SKEW_WORK)/slice_$(corner).txt)" SKEW_UNIT="$(FLAT_FIGURES)" \
	  SKEW_CORNERS="$(SKEW_CORNERS)" tclsh scripts/skew.tcl | tee $(SKEW_WORK)/summary.txt

skew-case:
	mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,$(CHECK_MAKE) skew SKEW_CORNERS=slow SKEW_EXTRA_SDC=tests/cases/skew_late_register.sdc \
	  CHECKS_OUT=$(CHECKS_OUT)/case_skew,$(CHECKS_OUT)/skew_case.log,'FAIL  slice clk skew at slow')
	@$(call expect_failure,$(CHECK_MAKE) skew SKEW_CORNERS=slow SKEW_EXTRA_SDC=tests/cases/skew_late_sram.sdc \
	  CHECKS_OUT=$(CHECKS_OUT)/case_skew_sram,$(CHECKS_OUT)/skew_sram_case.log,'FAIL  slice clk skew at slow .* to g_bank[^ ]*u_sram[^ ]*/clk$$')

# Scan chains
CHAIN_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

chain-balance:
	@$(call check_inputs,$(SLICE_CHAINS) $(TOP_CHAINS) $(SLICE_NETLIST) $(TOP_NETLIST))
	mkdir -p $(CHECKS_OUT)
	timeout $(CHECK_TIMEOUT) python3 scripts/chain_balance.py --slice-chains $(SLICE_CHAINS) --top-chains $(TOP_CHAINS) \
	  --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) --lef $(CHAIN_LEF) | tee $(CHECKS_OUT)/chain_balance.txt

chain-balance-case:
	@$(call check_inputs,$(SLICE_CHAINS))
	mkdir -p $(CHECKS_OUT)/case_chains
	sed -f tests/cases/chains_lockup_dropped.sed $(SLICE_CHAINS) > $(CHECKS_OUT)/case_chains/tsu_slice.chains
	@if cmp -s $(SLICE_CHAINS) $(CHECKS_OUT)/case_chains/tsu_slice.chains; then \
	  echo "FAIL  tests/cases/chains_lockup_dropped.sed left $(SLICE_CHAINS) unchanged"; exit 1; fi
	@$(call expect_failure,$(CHECK_MAKE) chain-balance SLICE_CHAINS=$(CHECKS_OUT)/case_chains/tsu_slice.chains \
	  CHECKS_OUT=$(CHECKS_OUT)/case_chains,$(CHECKS_OUT)/chain_balance_case.log,'FAIL  slice chain [0-9]* path')
	@$(call check_inputs,$(SLICE_NETLIST))
	mkdir -p $(CHECKS_OUT)/case_chains_branch
	python3 tests/cases/chains_branch_lockup_dropped.py $(SLICE_CHAINS) $(SLICE_NETLIST) \
	  $(CHECKS_OUT)/case_chains_branch/tsu_slice.chains $(CHECKS_OUT)/case_chains_branch/tsu_slice.v
	@$(call expect_failure,$(CHECK_MAKE) chain-balance SLICE_CHAINS=$(CHECKS_OUT)/case_chains_branch/tsu_slice.chains \
	  SLICE_NETLIST=$(CHECKS_OUT)/case_chains_branch/tsu_slice.v CHECKS_OUT=$(CHECKS_OUT)/case_chains_branch,\
	  $(CHECKS_OUT)/chain_balance_branch_case.log,'FAIL  slice lockup latches: 1 of')

# Scan chain definitions
# STIL for each level from the chain files and netlists of the views, with
# the unit's test_setup taken from the scan set-up sequence of the test
# procedures. The script fails on a chain file that the netlist does not
# bear out, so nothing is written then.
SCAN_DEFS_OUT  ?= build/scan_defs
SCAN_SEQUENCE  ?= doc/sequences/scan_setup.tap
SCAN_DEFS_CASE  = $(CHECKS_OUT)/case_scan_defs

scan-defs:
	@$(call check_inputs,$(SLICE_CHAINS) $(TOP_CHAINS) $(SLICE_NETLIST) $(TOP_NETLIST) $(SCAN_SEQUENCE))
	mkdir -p $(SCAN_DEFS_OUT)
	rm -f $(SCAN_DEFS_OUT)/tsu_slice.stil $(SCAN_DEFS_OUT)/tsu_top.stil
	timeout $(CHECK_TIMEOUT) python3 scripts/scan_defs.py --level tsu_slice --slice-chains $(SLICE_CHAINS) \
	  --slice-netlist $(SLICE_NETLIST) --lef $(CHAIN_LEF) --out $(SCAN_DEFS_OUT)/tsu_slice.stil | tee $(SCAN_DEFS_OUT)/tsu_slice.txt
	timeout $(CHECK_TIMEOUT) python3 scripts/scan_defs.py --level tsu_top --slice-chains $(SLICE_CHAINS) \
	  --slice-netlist $(SLICE_NETLIST) --top-chains $(TOP_CHAINS) --top-netlist $(TOP_NETLIST) --sequence $(SCAN_SEQUENCE) \
	  --lef $(CHAIN_LEF) --out $(SCAN_DEFS_OUT)/tsu_top.stil | tee $(SCAN_DEFS_OUT)/tsu_top.txt

scan-defs-case:
	@$(call check_inputs,$(SLICE_CHAINS))
	mkdir -p $(SCAN_DEFS_CASE)
	for edit in swapped_flops truncated; do \
	  awk -f tests/cases/scan_defs_$$edit.awk $(SLICE_CHAINS) > $(SCAN_DEFS_CASE)/$$edit.chains; \
	  if cmp -s $(SLICE_CHAINS) $(SCAN_DEFS_CASE)/$$edit.chains; then \
	    echo "FAIL  tests/cases/scan_defs_$$edit.awk left $(SLICE_CHAINS) unchanged"; exit 1; fi; \
	done
	@$(call expect_failure,$(CHECK_MAKE) scan-defs SLICE_CHAINS=$(SCAN_DEFS_CASE)/swapped_flops.chains \
	  SCAN_DEFS_OUT=$(SCAN_DEFS_CASE)/swapped_flops,$(SCAN_DEFS_CASE)/swapped_flops.log,'FAIL  chain 2: .* is not reached from the cell before it')
	@$(call expect_failure,$(CHECK_MAKE) scan-defs SLICE_CHAINS=$(SCAN_DEFS_CASE)/truncated.chains \
	  SCAN_DEFS_OUT=$(SCAN_DEFS_CASE)/truncated,$(SCAN_DEFS_CASE)/truncated.log,'FAIL  .*chain 7 has no end')
	@for edit in swapped_flops truncated; do \
	  if [ -e $(SCAN_DEFS_CASE)/$$edit/tsu_slice.stil ]; then echo "FAIL  scan-defs wrote $(SCAN_DEFS_CASE)/$$edit/tsu_slice.stil from a bad input"; exit 1; fi; \
	done

# SLVT share and utilization
slvt:
	@$(call check_inputs,$(SLICE_FINAL_ODB) $(TOP_FINAL_ODB))
	mkdir -p $(CHECKS_OUT)
	SLICE_ODB=$(SLICE_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB) timeout $(CHECK_TIMEOUT) $(OPENROAD_CHECK) scripts/slvt.tcl \
	  | tee $(CHECKS_OUT)/slvt.txt
	grep -q '^SLVT CHECK PASS' $(CHECKS_OUT)/slvt.txt

slvt-case:
	@$(call check_inputs,$(SLICE_FINAL_ODB))
	mkdir -p $(CHECKS_OUT)/case_slvt
	rm -f $(CHECKS_OUT)/case_slvt/tsu_slice.odb
	CASE_IN=$(SLICE_FINAL_ODB) CASE_OUT=$(CHECKS_OUT)/case_slvt/tsu_slice.odb $(OPENROAD_CHECK) tests/cases/slvt_swap.tcl
	@$(call expect_failure,$(CHECK_MAKE) slvt SLICE_FINAL_ODB=$(CHECKS_OUT)/case_slvt/tsu_slice.odb \
	  CHECKS_OUT=$(CHECKS_OUT)/case_slvt,$(CHECKS_OUT)/slvt_case.log,'FAIL  tsu_slice:')

utilization:
	@$(call check_inputs,$(SLICE_FINAL_ODB) $(TOP_FINAL_ODB))
	mkdir -p $(CHECKS_OUT)
	SLICE_ODB=$(SLICE_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB) timeout $(CHECK_TIMEOUT) $(OPENROAD_CHECK) scripts/utilization.tcl \
	  | tee $(CHECKS_OUT)/utilization.txt
	grep -q '^UTILIZATION CHECK PASS' $(CHECKS_OUT)/utilization.txt

utilization-case:
	@$(call check_inputs,$(SLICE_FINAL_ODB))
	mkdir -p $(CHECKS_OUT)/case_utilization
	rm -f $(CHECKS_OUT)/case_utilization/tsu_slice.odb
	CASE_IN=$(SLICE_FINAL_ODB) CASE_OUT=$(CHECKS_OUT)/case_utilization/tsu_slice.odb $(OPENROAD_CHECK) tests/cases/utilization_short_core.tcl
	@$(call expect_failure,$(CHECK_MAKE) utilization SLICE_FINAL_ODB=$(CHECKS_OUT)/case_utilization/tsu_slice.odb \
	  CHECKS_OUT=$(CHECKS_OUT)/case_utilization,$(CHECKS_OUT)/utilization_case.log,'FAIL  slice utilization')

# Floorplan of the unit, and the slice's placed floorplan check on its
# failing settings
SLICE_PLACED_ODB ?= build/tsu_slice/results/asap7/tsu_slice/base/3_place.odb

check-top-floorplan:
	@$(call check_inputs,$(TOP_FINAL_ODB) $(SLICE_FINAL_ODB) $(TOP_CONFIG))
	mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(TOP_FINAL_ODB) CHECK_SLICE_ODB=$(SLICE_FINAL_ODB) CHECK_CONFIG=$(TOP_CONFIG) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD_CHECK) scripts/check_top_floorplan.tcl | tee $(CHECKS_OUT)/top_floorplan.txt
	grep -q '^TOP FLOORPLAN CHECK PASS' $(CHECKS_OUT)/top_floorplan.txt

check-top-floorplan-case:
	mkdir -p $(CHECKS_OUT)/case_top_floorplan
	@$(call expect_failure,$(CHECK_MAKE) check-top-floorplan TOP_CONFIG=tests/cases/top_floorplan_wrong_layer.mk \
	  CHECKS_OUT=$(CHECKS_OUT)/case_top_floorplan,$(CHECKS_OUT)/top_floorplan_case.log,'FAIL  routing layers')

check-floorplan-case:
	@$(call check_inputs,$(SLICE_PLACED_ODB))
	mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,CHECK_ODB=$(SLICE_PLACED_ODB) CHECK_CONFIG=tests/cases/floorplan_wrong_layer.mk \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl,$(CHECKS_OUT)/floorplan_case.log,'FAIL  routing layers')
	@$(call expect_failure,CHECK_ODB=$(SLICE_PLACED_ODB) CHECK_CONFIG=flow/tsu_slice/config.mk \
	  CHECK_EDIT=tests/cases/floorplan_chain_cut.tcl $(OPENROAD_CHECK) scripts/check_floorplan.tcl,\
	  $(CHECKS_OUT)/floorplan_chain_case.log,'FAIL  lockup latches')
	@$(call expect_failure,CHECK_ODB=$(SLICE_PLACED_ODB) CHECK_CONFIG=flow/tsu_slice/config.mk \
	  CHECK_EDIT=tests/cases/floorplan_branch_lockup_cut.tcl $(OPENROAD_CHECK) scripts/check_floorplan.tcl,\
	  $(CHECKS_OUT)/floorplan_branch_case.log,'FAIL  lockup latches: 1 of')

# The flow's placed checks and its band check on the slice abstract, on
# their failing inputs. The placed checks end with a verdict line and exit 0
# either way, so placed-check judges them by that line.
PLACED_CHECK_SDC ?= sdc/tsu_slice.sdc

placed-check:
	@$(call check_inputs,$(SLICE_PLACED_ODB) $(PLACED_CHECK_SDC))
	mkdir -p $(CHECKS_OUT)
	PLACED_ODB=$(SLICE_PLACED_ODB) PLACED_SDC=$(PLACED_CHECK_SDC) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD_CHECK) flow/lib/check_placed.tcl | tee $(CHECKS_OUT)/placed_check.txt
	grep -q '^PLACED CHECKS PASS' $(CHECKS_OUT)/placed_check.txt

placed-check-case:
	mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,$(CHECK_MAKE) placed-check PLACED_CHECK_SDC=tests/cases/placed_unmatched.sdc \
	  CHECKS_OUT=$(CHECKS_OUT)/case_placed,$(CHECKS_OUT)/placed_check_case.log,'FINDING sdc: .*prod_rsv_vaild')

band-check-case:
	@$(call check_inputs,$(SLICE_PLACED_ODB))
	mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,CHECK_ODB=$(SLICE_PLACED_ODB) CHECK_LEF=tests/cases/slice_lef_band_blocked.lef \
	  $(OPENROAD_CHECK) flow/lib/check_band_open.tcl,$(CHECKS_OUT)/band_check_case.log,'BAND CHECK FAIL: [0-9]* of')
