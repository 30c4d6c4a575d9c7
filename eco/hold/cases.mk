# Release 1.1 testbench cases, model tests and own mutants, from the patched copy

HOLD_CASES = $(HOLD_SRC)/tests/cases

.PHONY: hold_cases hold_model_test

# The patched generator writes every case into the patched copy, four at a
# time. The release cases must come out exactly as committed in tests/cases.
hold_cases:
	@test -f $(HOLD_SRC)/model/gen_cases.py || { echo "hold_cases: no patched copy in $(HOLD_SRC)"; exit 1; }
	rm -rf $(HOLD_CASES) $(HOLD_DIR)/cases.diff
	cd $(HOLD_SRC) && $(PYTHON) -c "import sys; sys.path.insert(0, 'model'); import gen_cases; \
	  print(' '.join(build.__name__ for build in gen_cases.CASES))" | \
	  xargs -n 1 -P 4 $(PYTHON) model/gen_cases.py --out tests/cases
	test -f $(HOLD_CASES)/hold/paths.txt
	diff -r -x README.rst -x hold tests/cases $(HOLD_CASES) > $(HOLD_DIR)/cases.diff || \
	  { head -n 40 $(HOLD_DIR)/cases.diff; exit 1; }

hold_model_test:
	cd $(HOLD_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
