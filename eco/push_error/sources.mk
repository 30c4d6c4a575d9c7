# Release 2.1 sources: the patched copy, its cases and its model tests

PUSH_ERROR_DIR = $(CURDIR)/build/push_error
PUSH_ERROR_SRC = $(PUSH_ERROR_DIR)/src
PUSH_ERROR_PATCHES = $(sort $(wildcard $(CURDIR)/eco/push_error/*.patch))
PUSH_ERROR_RTL_FILES = sync_bit reset_sync clock_gate clock_mux gray_fifo capture_fifo sram_template \
  sram_bins lms_update canceller averager_lane record_sequencer host_link tarawa_core tarawa_abc
PUSH_ERROR_RTL = $(foreach name,$(PUSH_ERROR_RTL_FILES),$(PUSH_ERROR_SRC)/rtl/$(name).v)
PUSH_ERROR_CASES = $(PUSH_ERROR_SRC)/tests/cases
PUSH_ERROR_CASE_JOBS ?= 4

.PHONY: push_error_src push_error_cases_check push_error_model_test

# The copy is built afresh in a scratch folder and then synced by content, so
# a file whose content did not change keeps its time and the stages after it
# (synthesis, the ECO) run again only for a real change.
PUSH_ERROR_STAMP = $(PUSH_ERROR_SRC)/.patched
PUSH_ERROR_NEW = $(PUSH_ERROR_DIR)/src.new
PUSH_ERROR_ORIGINALS = $(wildcard rtl/*.v tb/*.sv model/*.py model/tests/*.py tests/*/* tests/cases/*/*)

push_error_src: $(PUSH_ERROR_STAMP)

$(PUSH_ERROR_STAMP): $(PUSH_ERROR_PATCHES) $(PUSH_ERROR_ORIGINALS) eco/push_error/sources.mk
	rm -rf $(PUSH_ERROR_NEW)
	mkdir -p $(PUSH_ERROR_NEW) $(PUSH_ERROR_SRC)
	rsync -r --exclude __pycache__ rtl tb model tests $(PUSH_ERROR_NEW)/
	set -e; for patch in $(PUSH_ERROR_PATCHES); do \
	  echo "applying $$(basename $$patch)"; patch -d $(PUSH_ERROR_NEW) -p1 --no-backup-if-mismatch -s < $$patch; done
	$(MAKE) --no-print-directory push_error_cases_check PUSH_ERROR_SRC=$(PUSH_ERROR_NEW)
	rsync -r --checksum --delete --exclude .patched --exclude __pycache__ $(PUSH_ERROR_NEW)/ $(PUSH_ERROR_SRC)/
	rm -rf $(PUSH_ERROR_NEW)
	touch $@

# The patched generator writes every case into the copy. Release 2.0's cases
# must come out exactly as committed, except hold, whose HOLD packets with
# bit 1 set now turn push_error on.
push_error_cases_check:
	@test -f $(PUSH_ERROR_SRC)/model/push_error_cases.py || { echo "push_error_cases_check: no patched copy in $(PUSH_ERROR_SRC)"; exit 1; }
	find $(PUSH_ERROR_CASES) -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	cd $(PUSH_ERROR_SRC) && $(PYTHON) -c "import sys; sys.path.insert(0, 'model'); import gen_cases; \
	  print(' '.join(build.__name__ for build in gen_cases.CASES))" | \
	  xargs -n 1 -P $(PUSH_ERROR_CASE_JOBS) $(PYTHON) model/gen_cases.py --out tests/cases
	test -f $(PUSH_ERROR_CASES)/push_error/paths.txt
	diff -r -x README.rst -x hold -x push_error tests/cases $(PUSH_ERROR_CASES) > $(PUSH_ERROR_DIR)/cases.diff || \
	  { head -n 40 $(PUSH_ERROR_DIR)/cases.diff; exit 1; }
	@if diff -rq tests/cases/hold $(PUSH_ERROR_CASES)/hold > /dev/null; then \
	  echo "push_error_cases_check: hold came out as in release 2.0"; exit 1; fi

push_error_model_test: $(PUSH_ERROR_STAMP)
	cd $(PUSH_ERROR_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
