# Gating proofs: release 3.1's lane units against release 3.0's (formal/gating)
#
# They prove release 3.1's gates, so both sides come from git. Release 4.0's
# canceller and LMS update are release 3.1's files unchanged, and its averager
# has a proof of its own (formal/port.mk).

ifndef FORMAL_GATING_MK
FORMAL_GATING_MK := 1

BUILD ?= $(CURDIR)/build
PYTHON ?= python3
FORMAL_SBY ?= sby
GATING_DIR ?= $(BUILD)/formal/gating
GATING_JOBS ?= 3

# Release 3.0, and the units and the sequencer that the harnesses read
GATING_BASE ?= 91acc42
GATING_RELEASE ?= b515510
GATING_FILES = rtl/clock_gate.v rtl/record_sequencer.v rtl/canceller.v rtl/lms_update.v \
  rtl/averager_lane.v rtl/sram_bins.v rtl/sram_template.v
GATING_UNITS = averager canceller lms
GATING_CONTROLS ?= $(basename $(notdir $(wildcard $(CURDIR)/formal/gating/controls/*.patch)))

# A folder with both releases' copies: release 3.0's with its modules
# suffixed, and release 3.1's. A control patch goes onto the
# copy of rtl/, and short records onto both sequencers.
# $(1) folder, $(2) control patch or empty, $(3) short for records of eight words
define gating_copy
	rm -rf $(1)
	mkdir -p $(1)
	$(PYTHON) $(CURDIR)/tests/release_compare/release_copy.py --root $(CURDIR) --revision $(GATING_BASE) \
	  --suffix _r30 --files $(GATING_FILES) --out $(1)/previous > /dev/null
	$(PYTHON) $(CURDIR)/tests/release_compare/release_copy.py --root $(CURDIR) --revision $(GATING_RELEASE) \
	  --files $(GATING_FILES) --out $(1)/current > /dev/null
	$(if $(2),patch --no-backup-if-mismatch -s -p2 -d $(1)/current < $(CURDIR)/formal/gating/controls/$(2).patch || \
	  { echo "$(2): the patch did not apply to rtl/"; exit 1; })
	$(if $(3),set -e; for side in previous current; do \
	  sed -f $(CURDIR)/formal/gating/short_record.sed $(1)/$$side/record_sequencer.v > $(1)/$$side/short.v; \
	  ! cmp -s $(1)/$$side/record_sequencer.v $(1)/$$side/short.v || \
	    { echo "short_record.sed changed nothing in the $$side sequencer"; exit 1; }; \
	  mv $(1)/$$side/short.v $(1)/$$side/record_sequencer.v; done)
endef

# One task of formal/gating/gating.sby in a folder that gating_copy wrote.
# $(1) folder, $(2) task, $(3) the exits of sby that pass: 0 a proof,
# 2 a counterexample, 4 a failed induction step
define gating_run
	cd $(1) && FORMAL_ROOT=$(CURDIR) FORMAL_PREVIOUS=$(1)/previous FORMAL_CURRENT=$(1)/current \
	  $(FORMAL_SBY) -f -d $(2) $(CURDIR)/formal/gating/gating.sby $(2) > $(2).log 2>&1; status=$$?; \
	  grep -h -e 'summary: engine' -e 'summary: Elapsed clock' -e 'summary: .*failed assertion' \
	    -e 'summary: successful' -e 'DONE' $(2).log | sed 's/^SBY [0-9:]* //'; \
	  echo "$(notdir $(1)) $(2): sby exit $$status, $(3) expected"; echo " $(3) " | grep -q " $$status "
endef

.PHONY: gating_proofs gating_proof_controls gating_copy_proof gating_copy_short

gating_copy_proof:
	$(call gating_copy,$(GATING_DIR)/proof,,)

gating_copy_short:
	$(call gating_copy,$(GATING_DIR)/short,,short)

# Each unit's proof by k-induction on release 3.1's RTL
gating_proofs: gating_copy_proof
	$(MAKE) --no-print-directory -j $(GATING_JOBS) $(addprefix gating_proof/,$(GATING_UNITS))

gating_proof/%:
	$(call gating_run,$(GATING_DIR)/proof,$*,0)

# The same harnesses with records of eight words prove the same statements
# on the unchanged RTL, so a control's counterexample there comes from its
# patch. Each control must then keep its unit's proof from passing on full
# records, and end in a counterexample on short ones.
gating_proof_controls: gating_copy_short
	@test -n "$(GATING_CONTROLS)" || { echo "no control patches"; exit 1; }
	$(MAKE) --no-print-directory -j $(GATING_JOBS) $(addprefix gating_short/,$(GATING_UNITS))
	$(MAKE) --no-print-directory -j $(GATING_JOBS) $(addprefix gating_control/,$(GATING_CONTROLS))

gating_short/%:
	$(call gating_run,$(GATING_DIR)/short,$*_short,0)

gating_control/%:
	$(call gating_copy,$(GATING_DIR)/controls/$*,$*,)
	$(call gating_run,$(GATING_DIR)/controls/$*,$(firstword $(subst _, ,$*)),2 4)
	$(call gating_copy,$(GATING_DIR)/controls/$*_short,$*,short)
	$(call gating_run,$(GATING_DIR)/controls/$*_short,$(firstword $(subst _, ,$*))_control,2)

endif
