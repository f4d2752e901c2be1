# Tensor sync unit: build, checks and hand-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
LEVELS := tsu_slice tsu_top

# Flow stages, constraints and floorplan checks
include flow/flow.mk

# Protocol models, outside CI
include model/model.mk

.PHONY: help ci lock bench mutants coverage

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     lock, design and testbench at both levels"
	@echo "make mutants   mutant runs at both levels"
	@echo "make model     Murphi protocol models"

lock:
	$(SIGNOFF) lock

# Function
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/bench_$$level; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/mutants_$$level; \
	done

coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage --out build/signoff/coverage_$$level; \
	done

# Every landing
ci: bench mutants place-slice early check-floorplan
