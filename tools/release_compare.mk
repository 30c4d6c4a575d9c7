# Release comparison in Poppy (tests/release_compare): release 3.0's RTL with
# its module names suffixed, beside the RTL of rtl/, on the same random traffic

ifndef TOOLS_RELEASE_COMPARE_MK
TOOLS_RELEASE_COMPARE_MK := 1

BUILD ?= $(CURDIR)/build
PYTHON ?= python3
RELEASE_COMPARE_DIR ?= $(BUILD)/release_compare

# Release 3.0, and the new side: the working tree's rtl/ unless a revision
# is given
RELEASE_COMPARE_BASE ?= 91acc42
RELEASE_COMPARE_NEW ?=
RELEASE_COMPARE_SEEDS ?= 1 2 3 4
RELEASE_COMPARE_PERIODS ?= 8.0 9.708
RELEASE_COMPARE_JOBS ?= 4
RELEASE_COMPARE_ARGS ?=
RELEASE_COMPARE_CONTROL_SEEDS ?= 1
RELEASE_COMPARE_CONTROL_DIR ?= $(CURDIR)/tests/release_compare/controls
RELEASE_COMPARE_CONTROLS ?= $(basename $(notdir $(wildcard $(RELEASE_COMPARE_CONTROL_DIR)/*.patch)))

RELEASE_COMPARE_SIM_EXE ?= poppy
RELEASE_COMPARE_TB = $(CURDIR)/tests/release_compare/release_compare_tb.sv

# One run: the random start of both designs from one seed, which the
# testbench then makes equal, and no timing checks in the kit's models.
# $(1) folder, $(2) seed, $(3) core_clk period in ns
release_compare_sim = cd $(1) && $(RELEASE_COMPARE_SIM_EXE) sim --threads 1 -f files.f --top release_compare_tb \
  -notimingchecks -D START_STATE +incdir+$(1) --seed $(2) --two-state=random:$(2) \
  --two-state-module tarawa_abc_r30 --two-state-module tarawa_abc +seed=$(2) +period_ns=$(3) $(RELEASE_COMPARE_ARGS)

# The folder of one comparison: both copies, the file list, and the start
# state task from a listing run's VCD header.
# $(1) folder, $(2) control patch or empty
define release_compare_prepare
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) $(CURDIR)/tests/release_compare/release_copy.py --root $(CURDIR) --revision $(RELEASE_COMPARE_BASE) \
	  --suffix _r30 --out $(1)/previous
	$(PYTHON) $(CURDIR)/tests/release_compare/release_copy.py --root $(CURDIR) \
	  $(if $(RELEASE_COMPARE_NEW),--revision $(RELEASE_COMPARE_NEW)) --out $(1)/current
	$(if $(2),cp -r $(1)/current $(1)/unpatched && patch --no-backup-if-mismatch -p2 -d $(1)/current < $(2) > $(1)/patch.log 2>&1 || \
	  { cat $(1)/patch.log; exit 1; }; ! diff -r -q $(1)/unpatched $(1)/current > /dev/null || \
	  { echo "$(notdir $(2)) changed nothing"; exit 1; })
	printf '%s\n' $(CHECK_MODELS) > $(1)/files.f
	cat $(1)/previous/files.f $(1)/current/files.f >> $(1)/files.f
	echo $(RELEASE_COMPARE_TB) >> $(1)/files.f
	cd $(1) && $(RELEASE_COMPARE_SIM_EXE) sim --threads 1 -f files.f --top release_compare_tb \
	  +list_state -vcd state.vcd +vcd_arrays > list.log 2>&1 || { tail -n 20 $(1)/list.log; exit 1; }
	$(PYTHON) $(CURDIR)/tests/release_compare/start_state.py --vcd $(1)/state.vcd --files $(1)/files.f \
	  --from-root release_compare_tb.previous --to-root release_compare_tb.current \
	  --out $(1)/start_state.svh --report $(1)/start_state.txt
	rm -f $(1)/state.vcd
endef

# Runs named PERIOD_SEED in the folder RELEASE_COMPARE_FOLDER. Each writes its
# log and the simulator's exit, and the summary decides.
release_compare_runs = $(foreach period,$(RELEASE_COMPARE_PERIODS),$(foreach seed,$(1),$(period)_$(seed)))

.PHONY: release_compare release_compare_controls

release_compare_run/%:
	@period=$(word 1,$(subst _, ,$*)); seed=$(word 2,$(subst _, ,$*)); \
	  start=$$(date +%s); \
	  $(call release_compare_sim,$(RELEASE_COMPARE_FOLDER),$$seed,$$period) > $(RELEASE_COMPARE_FOLDER)/run_$*.log 2>&1; \
	  echo $$? > $(RELEASE_COMPARE_FOLDER)/run_$*.exit; \
	  echo "core_clk $$period ns, seed $$seed: exit $$(cat $(RELEASE_COMPARE_FOLDER)/run_$*.exit), $$(( $$(date +%s) - start )) s"

release_compare:
	$(call release_compare_prepare,$(RELEASE_COMPARE_DIR)/compare,)
	@cat $(RELEASE_COMPARE_DIR)/compare/start_state.txt | head -n 4
	@$(MAKE) --no-print-directory -j $(RELEASE_COMPARE_JOBS) RELEASE_COMPARE_FOLDER=$(RELEASE_COMPARE_DIR)/compare \
	  $(addprefix release_compare_run/,$(call release_compare_runs,$(RELEASE_COMPARE_SEEDS)))
	@cd $(RELEASE_COMPARE_DIR)/compare && status=0; \
	  for run in $(call release_compare_runs,$(RELEASE_COMPARE_SEEDS)); do \
	    echo "== run $$run: exit $$(cat run_$$run.exit)"; \
	    grep -e '^run:' -e '^compared:' -e '^steps' -e '^records' -e '^drain' -e '^bubbles after' -e '^resets' \
	      -e '^readouts' -e '^packets' -e '^not covered' -e '^MISMATCH' -e '^ERROR' -e '^COMPARE' run_$$run.log | cut -c 1-240; \
	    test "$$(cat run_$$run.exit)" = 0 && grep -q '^COMPARE PASS' run_$$run.log || status=1; \
	  done; \
	  test $$status = 0 && echo "release_compare: every run passed" || echo "release_compare: FAIL"; exit $$status

# Each control patch of tests/release_compare/controls applied to a copy of
# the new side must end every run in a pin mismatch.
release_compare_controls:
	@test -n "$(RELEASE_COMPARE_CONTROLS)" || { echo "no control patches"; exit 1; }
	@$(MAKE) --no-print-directory -j $(RELEASE_COMPARE_JOBS) \
	  $(addprefix release_compare_control_prepare/,$(RELEASE_COMPARE_CONTROLS))
	@$(MAKE) --no-print-directory -j $(RELEASE_COMPARE_JOBS) \
	  $(foreach control,$(RELEASE_COMPARE_CONTROLS),$(addprefix release_compare_control/$(control)/,$(call release_compare_runs,$(RELEASE_COMPARE_CONTROL_SEEDS))))
	@status=0; for control in $(RELEASE_COMPARE_CONTROLS); do \
	  for run in $(call release_compare_runs,$(RELEASE_COMPARE_CONTROL_SEEDS)); do \
	    folder=$(RELEASE_COMPARE_DIR)/controls/$$control; \
	    if test "$$(cat $$folder/run_$$run.exit)" != 0 && grep -q '^MISMATCH' $$folder/run_$$run.log; then \
	      echo "$$control $$run: failed as it should: $$(grep '^MISMATCH' $$folder/run_$$run.log)"; \
	    else \
	      echo "$$control $$run: NOT caught (exit $$(cat $$folder/run_$$run.exit))"; status=1; \
	    fi; \
	  done; done; \
	  test $$status = 0 && echo "release_compare_controls: every control failed" || echo "release_compare_controls: FAIL"; \
	  exit $$status

release_compare_control_prepare/%:
	$(call release_compare_prepare,$(RELEASE_COMPARE_DIR)/controls/$*,$(RELEASE_COMPARE_CONTROL_DIR)/$*.patch)

release_compare_control/%:
	@$(MAKE) --no-print-directory RELEASE_COMPARE_FOLDER=$(RELEASE_COMPARE_DIR)/controls/$(patsubst %/,%,$(dir $*)) \
	  release_compare_run/$(notdir $*)

endif
