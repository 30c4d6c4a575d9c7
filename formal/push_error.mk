# Proofs of the push_error timing

PUSH_ERROR_FORMAL_DIR ?= $(FORMAL_DIR)/push_error

# One run in its own folder, on copies of the host link and record
# sequencer. A control first applies a sed script of formal/push_error/variants
# to one of the copies, and stops unless the script replaced as many lines as
# it should. It passes only on a counterexample to the statement that the
# variant breaks.
# $(1) folder, $(2) task, $(3) the exit of sby that passes: 0 a proof or every
# cover reached, 2 a counterexample, $(4) variant, $(5) file it changes,
# $(6) lines it replaces, $(7) statement expected to fail.
define push_error_formal_run
	rm -rf $(PUSH_ERROR_FORMAL_DIR)/$(1)
	mkdir -p $(PUSH_ERROR_FORMAL_DIR)/$(1)
	cp $(CURDIR)/rtl/host_link.v $(CURDIR)/rtl/record_sequencer.v $(PUSH_ERROR_FORMAL_DIR)/$(1)/
	$(if $(4),set -e; cd $(PUSH_ERROR_FORMAL_DIR)/$(1); \
	  sed -f $(CURDIR)/formal/push_error/variants/$(4).sed $(5) > variant.v; \
	  test $$(diff $(5) variant.v | grep -c '^<') -eq $(6) || \
	    { echo "$(4): the change did not apply to $(5)"; exit 1; }; \
	  mv variant.v $(5))
	cd $(PUSH_ERROR_FORMAL_DIR)/$(1) && FORMAL_ROOT=$(CURDIR) FORMAL_RUN=$(PUSH_ERROR_FORMAL_DIR)/$(1) \
	  $(FORMAL_SBY) -f -d run $(CURDIR)/formal/push_error/flag.sby $(2) \
	  > sby.log 2>&1; status=$$?; \
	  grep -h -e 'summary: engine' -e 'summary: Elapsed clock' -e 'summary: .*reached' \
	    -e 'summary: .*failed assertion' -e 'DONE' sby.log; \
	  echo "$(1): sby exit $$status, $(3) expected"; test $$status -eq $(3)
	$(if $(7),@grep -q 'summary: *failed assertion flag_proof\.$(7) ' $(PUSH_ERROR_FORMAL_DIR)/$(1)/sby.log || \
	  { echo "$(1): the counterexample is not one to $(7)"; exit 1; })
endef

.PHONY: push_error_proofs push_error_proof_controls push_error_proof_flag push_error_cover_flag
.PHONY: push_error_control_late_setting push_error_control_early_setting
.PHONY: push_error_control_start_clears_push push_error_control_clear_at_request

push_error_proofs: push_error_proof_flag push_error_cover_flag

# The same harness on variants that must fail, without the lemmas
push_error_proof_controls: push_error_control_late_setting push_error_control_early_setting \
  push_error_control_start_clears_push push_error_control_clear_at_request

push_error_proof_flag:
	$(call push_error_formal_run,flag,proof,0)

push_error_cover_flag:
	$(call push_error_formal_run,flag_cover,cover,0)

push_error_control_late_setting:
	$(call push_error_formal_run,control_late_setting,control,2,late_setting,record_sequencer.v,1,cause_sets_flag)

push_error_control_early_setting:
	$(call push_error_formal_run,control_early_setting,control,2,early_setting,host_link.v,3,flag_has_cause)

push_error_control_start_clears_push:
	$(call push_error_formal_run,control_start_clears_push,control,2,start_clears_push,record_sequencer.v,2,cause_sets_flag)

push_error_control_clear_at_request:
	$(call push_error_formal_run,control_clear_at_request,control,2,clear_at_request,record_sequencer.v,1,flag_held_until_start)
