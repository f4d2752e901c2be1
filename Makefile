# Tensor sync unit: build, checks and hand-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
LEVELS := tsu_slice tsu_top

# Flow stages, constraints and floorplan checks
include flow/flow.mk
include flow/top.mk

# Protocol models, outside CI
include model/model.mk

# Own simulations and checks on the final views, outside CI
include scripts/sim.mk
include scripts/checks.mk

.PHONY: help ci lock bench mutants coverage signoff signoff-own-checks handoff

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     lock, design and testbench at both levels"
	@echo "make mutants   mutant runs at both levels"
	@echo "make model     Murphi protocol models"
	@echo "make signoff   both levels to GDS, the sign-off runs and the own checks"
	@echo "make handoff   the hand-off views of both levels in build/handoff"
	@echo "make scan-defs STIL scan chain definitions of both levels from their views"
	@echo "make checks    own checks on the final views of both levels"
	@echo "make check-cases  the own checks on their failing inputs"
	@echo "make scan-sim mbist-sim reset-sim  own simulations"

lock:
	$(SIGNOFF) lock

# Function, one sign-off folder per level and check group
JOBS ?= 6

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_$$level; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j $(JOBS) --out build/signoff/mutants_$$level; \
	done

coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage -j $(JOBS) --out build/signoff/coverage_$$level; \
	done

# Every landing: each level's function checks and the slice flow run side by
# side. Inside the flow, the top's synthesis and early run overlap the
# slice's placement, and the slice's three checks run together, so ci
# starts make with -j6.
.PHONY: ci-function-tsu_slice ci-function-tsu_top ci-flow ci-reset-sim
ci-function-tsu_slice:
	$(SIGNOFF) run signoff/tsu_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_tsu_slice

ci-function-tsu_top:
	$(SIGNOFF) run signoff/tsu_top.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_tsu_top

# The flow's metric reports are skipped in CI, where nothing reads them.
# They took about 2 minutes of the floorplan stage and 1.5 of global
# placement, and the databases come out the same.
ci-flow: export SKIP_REPORT_METRICS = 1
ci-flow: check-gp-slice early check-floorplan

# The four-state reset simulation needs only the RTL, so it runs here with
# its failing cases.
ci-reset-sim:
	$(SIM_ENV) scripts/reset_sim.sh rtl
	$(SIM_ENV) scripts/reset_sim.sh rtl --expect-fail tests/cases/reset_x_output.sv
	$(SIM_ENV) scripts/reset_sim.sh rtl --expect-fail tests/cases/reset_scan_out_floating.sv

ci:
	$(MAKE) -j6 ci-function-tsu_slice ci-function-tsu_top ci-flow ci-reset-sim

# Sign-off
# Both levels are built to GDS with their views, each level gets a full
# signoff run, and the own checks and simulations run on the final views.
# The slice's run goes beside the top's flow, and the own checks and
# simulations beside the top's run. Every step runs and leaves its verdict in
# $(SIGNOFF_VERDICTS), and any failure fails the whole.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_VERDICTS = $(SIGNOFF_OUT)/verdicts
SIGNOFF_CHECKS = checks scan-sim mbist-sim reset-sim reset-sim-gate

signoff:
	rm -rf $(SIGNOFF_VERDICTS)
	mkdir -p $(SIGNOFF_VERDICTS)
	$(MAKE) verdict-slice-views
	$(MAKE) -j2 verdict-run-tsu_slice verdict-top-views
	$(MAKE) -j2 verdict-run-tsu_top signoff-own-checks
	@failed=""; \
	for step in slice-views run-tsu_slice top-views run-tsu_top $(SIGNOFF_CHECKS); do \
	  verdict=$$(cat $(SIGNOFF_VERDICTS)/$$step 2>/dev/null || echo MISSING); \
	  echo "$$verdict  $$step"; \
	  [ "$$verdict" = PASS ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; echo "MAKE SIGNOFF PASS"

# The simulations share one gate-level build, so they run one after another.
signoff-own-checks:
	for target in $(SIGNOFF_CHECKS); do $(MAKE) verdict-$$target; done

verdict-run-%:
	if $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full_$*; then \
	  verdict=PASS; else verdict=FAIL; fi; echo $$verdict > $(SIGNOFF_VERDICTS)/run-$*

verdict-%:
	if $(MAKE) $*; then verdict=PASS; else verdict=FAIL; fi; echo $$verdict > $(SIGNOFF_VERDICTS)/$*

# Hand-off views
HANDOFF = build/handoff

# The scan chain definitions are written from the views just built.
handoff: slice-views top-views
	$(MAKE) scan-defs
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tsu_slice $(HANDOFF)/tsu_top/sequences
	cp $(SLICE_VIEWS)/tsu_slice.gds $(SLICE_VIEWS)/tsu_slice.lef $(SLICE_VIEWS)/tsu_slice_*.lib \
	  $(SLICE_VIEWS)/tsu_slice.v $(SLICE_VIEWS)/tsu_slice.spef $(SLICE_VIEWS)/tsu_slice.chains $(HANDOFF)/tsu_slice/
	cp sdc/tsu_slice*.sdc $(SCAN_DEFS_OUT)/tsu_slice.stil $(HANDOFF)/tsu_slice/
	cp $(TOP_VIEWS)/tsu_top.gds $(TOP_VIEWS)/tsu_top.v $(TOP_VIEWS)/tsu_top.spef $(TOP_VIEWS)/tsu_top.chains $(HANDOFF)/tsu_top/
	cp sdc/tsu_top*.sdc $(SCAN_DEFS_OUT)/tsu_top.stil $(HANDOFF)/tsu_top/
	cp doc/interface.rst doc/integration.rst doc/test_procedures.rst $(HANDOFF)/tsu_top/
	cp doc/sequences/mbist.tap doc/sequences/scan_setup.tap $(HANDOFF)/tsu_top/sequences/
	ls -l $(HANDOFF)/tsu_slice $(HANDOFF)/tsu_top $(HANDOFF)/tsu_top/sequences
