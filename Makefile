# tarawa-abc build and checks

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/tarawa_abc.toml
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
PYTHON ?= python3

include tools/synth.mk
include tools/equivalence.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk

.PHONY: help test model_test cases cases_check bench_ci early signoff

help:
	@echo "make test      checks that CI runs: model, cases, bench and mutants, flow through global placement, equivalence, early sign-off, floorplan"
	@echo "make synth     synthesized netlist in build/synth"
	@echo "make place     layout through detailed placement, DEF, picture and floorplan check"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of the final layout in build/handoff"
	@echo "make signoff   full sign-off run, then the project's own sign-off scripts"

# Reference model and generated cases
model_test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases_check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r -x README.rst tests/cases build/cases-check > build/cases-check.diff || \
	  { head -n 40 build/cases-check.diff; exit 1; }

# Sign-off groups that need only the sources
bench_ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff-ci

# Constraints and taps on the globally placed design, which already holds the
# stitched scan chains
GLOBAL_DB = $(FLOW_RESULTS)/3_4_place_resized.odb
GLOBAL_DEF = $(FLOW_WORK)/tarawa_abc.global.def

early: global_place
	FLOW_DB=$(GLOBAL_DB) FLOW_DEF=$(GLOBAL_DEF) $(PNR_RUN) flow/write_def.tcl
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --early $(GLOBAL_DEF) --out build/signoff-early

# CI stops at global placement, so its floorplan check reads that layout.
test: PLACED_DEF = $(GLOBAL_DEF)
test: model_test cases_check bench_ci early equivalence check_floorplan

signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --out build/signoff/tarawa_abc
