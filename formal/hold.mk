# Proofs of the tap hold on rtl/

HOLD_FORMAL_DIR ?= $(FORMAL_DIR)/hold

# One run in its own folder. The update harness reads a copy of
# rtl/record_sequencer.v after the sed scripts of formal/hold/variants named
# in $(3), and a copy of that with the hold at the LMS update's enable.
# $(1) folder, $(2) sby file, $(3) variants, $(4) task,
# $(5) the exit of sby that passes: 0 a proof or every cover reached,
# 2 a counterexample.
define hold_formal_run
	rm -rf $(HOLD_FORMAL_DIR)/$(1)
	mkdir -p $(HOLD_FORMAL_DIR)/$(1)
	cp $(CURDIR)/rtl/record_sequencer.v $(HOLD_FORMAL_DIR)/$(1)/sequencer.v
	set -e; cd $(HOLD_FORMAL_DIR)/$(1); for variant in $(3); do \
	  sed -f $(CURDIR)/formal/hold/variants/$$variant.sed sequencer.v > sequencer.sed.v; \
	  test $$(diff sequencer.v sequencer.sed.v | grep -c '^>') -ge 1 || \
	    { echo "$$variant: the change did not apply to rtl/record_sequencer.v"; exit 1; }; \
	  mv sequencer.sed.v sequencer.v; done
	sed -f $(CURDIR)/formal/hold/variants/hold_at_enable.sed $(HOLD_FORMAL_DIR)/$(1)/sequencer.v \
	  > $(HOLD_FORMAL_DIR)/$(1)/sequencer_hold_at_enable.v
	test $$(diff $(HOLD_FORMAL_DIR)/$(1)/sequencer.v $(HOLD_FORMAL_DIR)/$(1)/sequencer_hold_at_enable.v | grep -c '^>') -eq 3 || \
	  { echo "hold_at_enable: the change did not apply to rtl/record_sequencer.v"; exit 1; }
	cd $(HOLD_FORMAL_DIR)/$(1) && FORMAL_ROOT=$(CURDIR) FORMAL_RUN=$(HOLD_FORMAL_DIR)/$(1) \
	  $(FORMAL_SBY) -f -d run $(CURDIR)/formal/hold/$(2).sby $(4) > sby.log 2>&1; status=$$?; \
	  grep -h -e 'summary: engine' -e 'summary: Elapsed clock' -e 'summary: .*reached' \
	    -e 'summary: .*failed assertion' -e 'DONE' sby.log; \
	  echo "$(1): sby exit $$status, $(5) expected"; test $$status -eq $(5)
endef

.PHONY: hold_proofs hold_proof_controls
.PHONY: hold_proof_update_flags hold_proof_update_weights hold_proof_setting hold_cover_setting
.PHONY: hold_control_update_search hold_control_update_schedule hold_control_setting_next hold_control_setting_late

hold_proofs: hold_proof_update_flags hold_proof_update_weights hold_proof_setting hold_cover_setting

# The same harnesses on variants that must fail: each must end in a
# counterexample.
hold_proof_controls: hold_control_update_search hold_control_update_schedule hold_control_setting_next hold_control_setting_late

hold_proof_update_flags:
	$(call hold_formal_run,update_flags,update,,flags,0)

hold_proof_update_weights:
	$(call hold_formal_run,update_weights,update,,weights,0)

hold_proof_setting:
	$(call hold_formal_run,setting,setting,,proof,0)

hold_cover_setting:
	$(call hold_formal_run,setting_cover,setting,,cover,0)

hold_control_update_search:
	$(call hold_formal_run,control_short_record,update,short_record,control_search,2)

hold_control_update_schedule:
	$(call hold_formal_run,control_template_past_512,update,template_past_512,control_schedule,2)

hold_control_setting_next:
	$(call hold_formal_run,control_next_value,setting,,next_value,2)

hold_control_setting_late:
	$(call hold_formal_run,control_late_value,setting,,late_value,2)
