# Release comparison in Poppy (tests/release_compare): release 3.1's RTL with
# its module names suffixed, beside the RTL of rtl/, on the same traffic

ifndef TOOLS_RELEASE_COMPARE_MK
TOOLS_RELEASE_COMPARE_MK := 1

BUILD ?= $(CURDIR)/build
PYTHON ?= python3
RELEASE_COMPARE_DIR ?= $(BUILD)/release_compare

# Release 3.1, and the new side: the working tree's rtl/ unless a revision
# is given
RELEASE_COMPARE_BASE ?= b515510
RELEASE_COMPARE_SUFFIX ?= _r31
RELEASE_COMPARE_NEW ?=

# Runs are named FOCUS_PERIOD_SEED. The gaps focus puts a bubble at every
# position around record gaps of 0 to 3 words, with readouts and resets; the
# readout focus steps packets and pushes across a moved readout start and
# end; the m2 focus steps readout requests across the busy fall of a run.
RELEASE_COMPARE_FOCUSES ?= gaps readout m2
RELEASE_COMPARE_SEEDS ?= 1 2
RELEASE_COMPARE_PERIODS ?= 8.0 9.708
RELEASE_COMPARE_JOBS ?= 8
RELEASE_COMPARE_ARGS ?=
RELEASE_COMPARE_CONTROL_SEEDS ?= 1
RELEASE_COMPARE_CONTROL_DIR ?= $(CURDIR)/tests/release_compare/controls
RELEASE_COMPARE_CONTROLS ?= $(basename $(notdir $(wildcard $(RELEASE_COMPARE_CONTROL_DIR)/*.sed $(RELEASE_COMPARE_CONTROL_DIR)/*.patch)))

RELEASE_COMPARE_SIM_EXE ?= poppy
RELEASE_COMPARE_TB = $(CURDIR)/tests/release_compare/release_compare_tb.sv

# Cell, pad and SRAM models of both releases: release 3.1's two-port bin
# macro beside release 4.0's single-port one
RELEASE_COMPARE_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
RELEASE_COMPARE_MODELS = $(CHECK_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECK_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(RELEASE_COMPARE_MACROS),$(CHECK_SRAM)/verilog/$(macro).v)

# One run: the random start of both designs from one seed, which the
# testbench then makes equal, and no timing checks in the kit's models.
# $(1) folder, $(2) seed, $(3) core_clk period in ns, $(4) focus
release_compare_sim = cd $(1) && $(RELEASE_COMPARE_SIM_EXE) sim --threads 1 -f files.f --top release_compare_tb \
  -notimingchecks -D START_STATE +incdir+$(1) --seed $(2) --two-state=random:$(2) \
  --two-state-module tarawa_abc$(RELEASE_COMPARE_SUFFIX) --two-state-module tarawa_abc +seed=$(2) +period_ns=$(3) \
  +focus=$(4) $(RELEASE_COMPARE_ARGS)

# A control changes the copy of the new side: a sed script, whose first line
# names the file it edits (# file: rtl/NAME.v), or a patch.
# $(1) folder, $(2) control
release_compare_control_apply = cp -r $(1)/current $(1)/unpatched && \
  $(if $(filter %.sed,$(2)),sed -i -f $(2) $(1)/current/$$(sed -n '1s|^\# file: *rtl/||p' $(2)) > $(1)/patch.log 2>&1,\
  patch --no-backup-if-mismatch -p2 -d $(1)/current < $(2) > $(1)/patch.log 2>&1) || \
  { cat $(1)/patch.log; exit 1; }; ! diff -r -q $(1)/unpatched $(1)/current > /dev/null || \
  { echo "$(notdir $(2)) changed nothing"; exit 1; }

# The folder of one comparison: both copies, the file list, and the start
# state task from a listing run's VCD header.
# $(1) folder, $(2) control or empty
define release_compare_prepare
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) $(CURDIR)/tests/release_compare/release_copy.py --root $(CURDIR) --revision $(RELEASE_COMPARE_BASE) \
	  --suffix $(RELEASE_COMPARE_SUFFIX) --out $(1)/previous
	$(PYTHON) $(CURDIR)/tests/release_compare/release_copy.py --root $(CURDIR) \
	  $(if $(RELEASE_COMPARE_NEW),--revision $(RELEASE_COMPARE_NEW)) --out $(1)/current
	$(if $(2),$(call release_compare_control_apply,$(1),$(2)))
	printf '%s\n' $(RELEASE_COMPARE_MODELS) > $(1)/files.f
	cat $(1)/previous/files.f $(1)/current/files.f >> $(1)/files.f
	echo $(RELEASE_COMPARE_TB) >> $(1)/files.f
	cd $(1) && $(RELEASE_COMPARE_SIM_EXE) sim --threads 1 -f files.f --top release_compare_tb \
	  +list_state -vcd state.vcd +vcd_arrays > list.log 2>&1 || { tail -n 20 $(1)/list.log; exit 1; }
	$(PYTHON) $(CURDIR)/tests/release_compare/start_state.py --vcd $(1)/state.vcd --files $(1)/files.f \
	  --from-root release_compare_tb.previous --to-root release_compare_tb.current \
	  --out $(1)/start_state.svh --report $(1)/start_state.txt
	rm -f $(1)/state.vcd
endef

# Runs named FOCUS_PERIOD_SEED in the folder RELEASE_COMPARE_FOLDER. Each
# writes its log and the simulator's exit, and the summary decides.
release_compare_runs = $(foreach focus,$(2),$(foreach period,$(RELEASE_COMPARE_PERIODS),$(foreach seed,$(1),$(focus)_$(period)_$(seed))))

.PHONY: release_compare release_compare_controls

release_compare_run/%:
	@focus=$(word 1,$(subst _, ,$*)); period=$(word 2,$(subst _, ,$*)); seed=$(word 3,$(subst _, ,$*)); \
	  start=$$(date +%s); \
	  $(call release_compare_sim,$(RELEASE_COMPARE_FOLDER),$$seed,$$period,$$focus) > $(RELEASE_COMPARE_FOLDER)/run_$*.log 2>&1; \
	  echo $$? > $(RELEASE_COMPARE_FOLDER)/run_$*.exit; \
	  echo "$$focus, core_clk $$period ns, seed $$seed: exit $$(cat $(RELEASE_COMPARE_FOLDER)/run_$*.exit), $$(( $$(date +%s) - start )) s"

release_compare:
	$(call release_compare_prepare,$(RELEASE_COMPARE_DIR)/compare,)
	@cat $(RELEASE_COMPARE_DIR)/compare/start_state.txt | head -n 4
	@$(MAKE) --no-print-directory -j $(RELEASE_COMPARE_JOBS) RELEASE_COMPARE_FOLDER=$(RELEASE_COMPARE_DIR)/compare \
	  $(addprefix release_compare_run/,$(call release_compare_runs,$(RELEASE_COMPARE_SEEDS),$(RELEASE_COMPARE_FOCUSES)))
	@cd $(RELEASE_COMPARE_DIR)/compare && status=0; \
	  for run in $(call release_compare_runs,$(RELEASE_COMPARE_SEEDS),$(RELEASE_COMPARE_FOCUSES)); do \
	    echo "== run $$run: exit $$(cat run_$$run.exit)"; \
	    grep -e '^run:' -e '^compared:' -e '^steps' -e '^records' -e '^S(2047)' -e '^D at' -e '^moves' \
	      -e '^boundaries' -e '^events' -e '^trials' -e '^bubbles after' -e '^resets' -e '^readout' \
	      -e '^packets' -e '^not covered' -e '^MISMATCH' -e '^ERROR' -e 'Error' -e '^COMPARE' run_$$run.log | cut -c 1-240; \
	    test "$$(cat run_$$run.exit)" = 0 && grep -q '^COMPARE PASS' run_$$run.log || status=1; \
	  done; \
	  test $$status = 0 && echo "release_compare: every run passed" || echo "release_compare: FAIL"; exit $$status

# Each control of tests/release_compare/controls applied to a copy of the
# new side must end in a pin mismatch in each of its runs. A control names
# its focuses on a line "# runs: FOCUS ...", or runs every focus.
release_compare_control_focuses = $(or $(shell sed -n 's/^\# runs: *//p' $(wildcard $(RELEASE_COMPARE_CONTROL_DIR)/$(1).sed $(RELEASE_COMPARE_CONTROL_DIR)/$(1).patch)),$(RELEASE_COMPARE_FOCUSES))
release_compare_control_runs = $(call release_compare_runs,$(RELEASE_COMPARE_CONTROL_SEEDS),$(call release_compare_control_focuses,$(1)))

release_compare_controls:
	@test -n "$(RELEASE_COMPARE_CONTROLS)" || { echo "no controls"; exit 1; }
	@$(MAKE) --no-print-directory -j $(RELEASE_COMPARE_JOBS) \
	  $(addprefix release_compare_control_prepare/,$(RELEASE_COMPARE_CONTROLS))
	@$(MAKE) --no-print-directory -j $(RELEASE_COMPARE_JOBS) \
	  $(foreach control,$(RELEASE_COMPARE_CONTROLS),$(addprefix release_compare_control/$(control)/,$(call release_compare_control_runs,$(control))))
	@status=0; $(foreach control,$(RELEASE_COMPARE_CONTROLS),\
	  for run in $(call release_compare_control_runs,$(control)); do \
	    folder=$(RELEASE_COMPARE_DIR)/controls/$(control); \
	    if test "$$(cat $$folder/run_$$run.exit)" != 0 && grep -q '^MISMATCH' $$folder/run_$$run.log; then \
	      echo "$(control) $$run: failed as it should: $$(grep '^MISMATCH' $$folder/run_$$run.log)"; \
	      grep -m 1 'sram_bins' $$folder/run_$$run.log | sed 's/^/  first assertion: /' | cut -c 1-200; \
	    else \
	      echo "$(control) $$run: NOT caught (exit $$(cat $$folder/run_$$run.exit))"; status=1; \
	    fi; \
	  done;) \
	  test $$status = 0 && echo "release_compare_controls: every control failed" || echo "release_compare_controls: FAIL"; \
	  exit $$status

release_compare_control_prepare/%:
	$(call release_compare_prepare,$(RELEASE_COMPARE_DIR)/controls/$*,$(firstword $(wildcard $(RELEASE_COMPARE_CONTROL_DIR)/$*.sed $(RELEASE_COMPARE_CONTROL_DIR)/$*.patch)))

release_compare_control/%:
	@$(MAKE) --no-print-directory RELEASE_COMPARE_FOLDER=$(RELEASE_COMPARE_DIR)/controls/$(patsubst %/,%,$(dir $*)) \
	  release_compare_run/$(notdir $*)

endif
