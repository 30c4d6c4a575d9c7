# tarawa-abc build and checks

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/tarawa_abc_1p.toml
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
PYTHON ?= python3

include tools/synth.mk
include tools/equivalence.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include formal/formal.mk
include tools/release_compare.mk
include scripts/setup_split.mk
include tools/power.mk

.PHONY: help test model_test cases cases_check bench_ci early layout signoff

help:
	@echo "make test      checks that CI runs: model, cases, bench and mutants, flow through placement with its checks,"
	@echo "               early sign-off, equivalence"
	@echo "make synth     synthesized netlist in build/synth"
	@echo "make place     layout through detailed placement, DEF, picture and floorplan check"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of the final layout in build/handoff"
	@echo "make handoff_timing_check   each corner's Liberty view against flat timing at the ports"
	@echo "make handoff_equivalence    the hand-off netlist proved equal to the RTL"
	@echo "make integration_notes      generated parts of doc/integration.rst from the last sign-off"
	@echo "make signoff   full sign-off run, then the project's own sign-off scripts, the hand-off views and their checks"

# Reference model and generated cases
model_test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --jobs 4

CASES_CHECK ?= build/cases-check

cases_check:
	rm -rf $(CASES_CHECK)
	$(PYTHON) model/gen_cases.py --jobs 4 --out $(CASES_CHECK)
	diff -r -x README.rst tests/cases $(CASES_CHECK) > $(CASES_CHECK).diff || \
	  { head -n 40 $(CASES_CHECK).diff; exit 1; }

# Sign-off groups that need only the sources
bench_ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# Constraints and taps on the placed design, which holds the stitched scan
# chains. CI runs the flow through detailed placement, because global
# placement alone leaves cells in the macro halos that the floorplan check
# holds to the plan.
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --early $(PLACED_DEF) --out build/signoff-early

test: PLACED_DB = $(FLOW_RESULTS)/3_place.odb
test: model_test cases_check bench_ci place early equivalence

# The whole layout from a clean flow folder, stage by stage
layout:
	$(MAKE) --no-print-directory clean_flow
	$(MAKE) --no-print-directory synth place cts grt route eco final routed_picture

# Full sign-off of the layout, then the project's own sign-off scripts, the
# hand-off views and their checks. SIGNOFF_FLAGS passes --release or --record.
signoff: layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/tarawa_abc_1p; status=$$?; \
	  $(MAKE) --no-print-directory signoff_scripts || status=1; \
	  $(MAKE) --no-print-directory handoff || status=1; \
	  $(MAKE) --no-print-directory handoff_timing_check || status=1; \
	  $(MAKE) --no-print-directory handoff_equivalence || status=1; \
	  exit $$status
