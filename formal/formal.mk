# Formal proofs: mutants of the sign-off draw that change no pin, and the tap hold

ifndef FORMAL_MK
FORMAL_MK := 1

FORMAL_SBY ?= sby
FORMAL_DIR ?= $(CURDIR)/build/formal
# A folder with the formal/ and rtl/ that the harnesses read
FORMAL_ROOT_DIR ?= $(CURDIR)

# One proof in its own folder: the mutated copy of an RTL file, made by a sed
# script of formal/mutants, against the unmodified RTL.
# $(1) folder, $(2) sed script, $(3) RTL file, $(4) harness,
# $(5) the exit of sby that passes: 0 a proof or every cover reached,
# 2 a counterexample, $(6) task or empty.
define formal_run
	rm -rf $(FORMAL_DIR)/$(1)
	mkdir -p $(FORMAL_DIR)/$(1)
	sed -f $(CURDIR)/formal/mutants/$(2).sed $(FORMAL_ROOT_DIR)/rtl/$(3) > $(FORMAL_DIR)/$(1)/mutant.v
	test $$(diff $(FORMAL_ROOT_DIR)/rtl/$(3) $(FORMAL_DIR)/$(1)/mutant.v | grep -c '^>') -ge 2 || \
	  { echo "$(2): the change did not apply to rtl/$(3)"; exit 1; }
	cd $(FORMAL_DIR)/$(1) && FORMAL_ROOT=$(FORMAL_ROOT_DIR) FORMAL_MUTANT=$(FORMAL_DIR)/$(1)/mutant.v \
	  $(FORMAL_SBY) -f -d run $(CURDIR)/formal/$(4).sby $(6) > sby.log 2>&1; status=$$?; \
	  grep -h -e 'summary: engine' -e 'summary: Elapsed clock' -e 'summary: .*reached' \
	    -e 'summary: .*failed assertion' -e 'DONE' sby.log; \
	  echo "$(1): sby exit $$status, $(5) expected"; test $$status -eq $(5)
endef

MUTANT_SURVIVORS := 4 6 9 24 94

.PHONY: mutant_proofs mutant_proof_controls proof_cover_9 proof_control_6_early
.PHONY: $(addprefix proof_mutant_,$(MUTANT_SURVIVORS)) $(addprefix proof_control_,$(MUTANT_SURVIVORS))

# proof_cover_9 shows that mutant 9's wrapper does read differently after a
# reset, so its proof is not empty.
mutant_proofs: $(addprefix proof_mutant_,$(MUTANT_SURVIVORS)) proof_cover_9

# The same harnesses on mutants that change a pin: each must end in a
# counterexample.
mutant_proof_controls: $(addprefix proof_control_,$(MUTANT_SURVIVORS)) proof_control_6_early

# Averager's write data gate, in the averager port proof's harness
# (formal/port.mk)
proof_mutant_4:
	$(call averager_port_mutant_run,mutant_4,mutant_4,mutant,0,)

proof_control_4:
	$(call averager_port_mutant_run,control_4/proof,control_4,mutant,2 4,)
	$(call averager_port_mutant_run,control_4/bmc,control_4,mutant_control,2,mutant_data)

# Bin memory wrapper behind its averager
proof_mutant_6:
	$(call formal_run,mutant_6,mutant_6,sram_bins.v,bins,0)

proof_control_6:
	$(call formal_run,control_6,control_6,sram_bins.v,bins,2)

proof_control_6_early:
	$(call formal_run,control_6_early,control_6_early,sram_bins.v,bins,2)

# Template memory wrapper and the cancellers that read it
proof_mutant_9:
	$(call formal_run,mutant_9,mutant_9,sram_template.v,template,0,proof)

proof_cover_9:
	$(call formal_run,cover_9,mutant_9,sram_template.v,template,0,cover)

proof_control_9:
	$(call formal_run,control_9,control_9,sram_template.v,template,2,proof)

# Record sequencer
proof_mutant_24:
	$(call formal_run,mutant_24,mutant_24,record_sequencer.v,sequencer,0)

proof_mutant_94:
	$(call formal_run,mutant_94,mutant_94,record_sequencer.v,sequencer,0)

proof_control_24:
	$(call formal_run,control_24,control_24,record_sequencer.v,sequencer,2)

proof_control_94:
	$(call formal_run,control_94,control_94,record_sequencer.v,sequencer,2)

# Exactness of the LMS update against release 2.0's (formal/lms_update_reference.v).
# lms_compare runs both in the simulator, first on directed cases at the
# extremes of e, t and w at every mu, then on random inputs. lms_proofs below
# proves the same in parts. lms_equivalence is the proof in one problem, which
# finds no answer in 20 minutes. Each has a control with the rounding bit one
# place low, which must fail; lms_equivalence's runs the same harness as a
# bounded check of ten cycles. $(1) folder, $(2) sed script or empty.
LMS_COMPARE_CYCLES ?= 4000000
LMS_COMPARE_SEEDS ?= 1 2 3
VERILATOR ?= verilator

define lms_compare_build
	rm -rf $(FORMAL_DIR)/$(1)
	mkdir -p $(FORMAL_DIR)/$(1)
	sed -e '' $(if $(2),-f $(CURDIR)/formal/mutants/$(2).sed) $(FORMAL_ROOT_DIR)/rtl/lms_update.v > $(FORMAL_DIR)/$(1)/lms_update.v
	cd $(FORMAL_DIR)/$(1) && $(VERILATOR) --cc --exe --build -j 4 -O3 --top-module lms_compare -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir obj $(CURDIR)/formal/cells.v $(FORMAL_ROOT_DIR)/rtl/clock_gate.v lms_update.v \
	  $(CURDIR)/formal/lms_update_reference.v $(CURDIR)/formal/lms_compare.sv $(CURDIR)/tests/lms_compare/main.cpp > build.log 2>&1 || \
	  { tail -n 20 $(FORMAL_DIR)/$(1)/build.log; exit 1; }
endef

.PHONY: lms_compare lms_compare_control lms_equivalence lms_equivalence_control

lms_compare:
	$(call lms_compare_build,lms_compare,)
	cd $(FORMAL_DIR)/lms_compare && for seed in $(LMS_COMPARE_SEEDS); do \
	  ./obj/Vlms_compare $(LMS_COMPARE_CYCLES) $$seed || exit 1; done

lms_compare_control:
	$(call lms_compare_build,lms_compare_control,control_rounding_13)
	cd $(FORMAL_DIR)/lms_compare_control && ! ./obj/Vlms_compare $(LMS_COMPARE_CYCLES) 1

# One LMS run in its own folder, on a copy of rtl/lms_update.v after a sed
# script of formal/mutants, which must change the file.
# $(1) folder, $(2) sed script or empty, $(3) sby file, $(4) task,
# $(5) the exit of sby that passes
define lms_formal_run
	rm -rf $(FORMAL_DIR)/$(1)
	mkdir -p $(FORMAL_DIR)/$(1)
	sed -e '' $(if $(2),-f $(CURDIR)/formal/mutants/$(2).sed) $(FORMAL_ROOT_DIR)/rtl/lms_update.v > $(FORMAL_DIR)/$(1)/lms_update.v
	$(if $(2),! cmp -s $(FORMAL_ROOT_DIR)/rtl/lms_update.v $(FORMAL_DIR)/$(1)/lms_update.v || \
	  { echo "$(2): the change did not apply to rtl/lms_update.v"; exit 1; })
	cd $(FORMAL_DIR)/$(1) && FORMAL_ROOT=$(FORMAL_ROOT_DIR) FORMAL_LMS=$(FORMAL_DIR)/$(1)/lms_update.v \
	  $(FORMAL_SBY) -f -d run $(CURDIR)/formal/$(3).sby $(4) > sby.log 2>&1; status=$$?; \
	  grep -h -e 'summary: engine' -e 'summary: Elapsed clock' -e 'summary: .*failed assertion' -e 'DONE' sby.log; \
	  echo "$(1): sby exit $$status, $(5) expected"; test $$status -eq $(5)
endef

lms_equivalence:
	$(call lms_formal_run,lms_equivalence,,lms_equivalence,induction,0)

lms_equivalence_control:
	$(call lms_formal_run,lms_equivalence_control,control_rounding_13,lms_equivalence,bmc,2)

# The proof in parts. For each mu, lms_step.sby proves one update step with
# every register cut: the Booth rows (rows), the sums from the rows (sum) and
# the new weights from the sums (clamp). The registers task of
# lms_equivalence.sby then proves the pipeline and the weight banks, with mu
# free at every step and the new weights cut and tied by the step proofs.
# Run with -j 4.
LMS_MU := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
LMS_STEP_TASKS := $(foreach stage,rows sum clamp,$(foreach mu,$(LMS_MU),$(stage)_$(mu)))

.PHONY: lms_proofs lms_proof_controls lms_proof_registers

lms_proofs: $(addprefix lms_step_,$(LMS_STEP_TASKS)) lms_proof_registers

lms_step_%:
	$(call lms_formal_run,lms_step/$*,,lms_step,$*,0)

lms_proof_registers:
	$(call lms_formal_run,lms_registers,,lms_equivalence,registers,0)

# Each part at each mu on a mutant that breaks it, the rounding bit at 2^13
# in the sums at mu 1 (at mu 0 the bit is never set), and the weight banks on
# a mutant as a bounded check of ten cycles: each must end in a
# counterexample.
LMS_CONTROLS := $(foreach mu,$(LMS_MU),rows_$(mu) sum_$(mu) clamp_$(mu))
lms_control_mutant = $(if $(filter rows_%,$(1)),control_error_unsigned,$(if $(filter sum_%,$(1)),control_sign_constant,control_clamp_33))

.PHONY: lms_control_rounding lms_control_registers

lms_proof_controls: $(addprefix lms_control_,$(LMS_CONTROLS)) lms_control_rounding lms_control_registers

lms_control_%:
	$(call lms_formal_run,lms_control/$*,$(call lms_control_mutant,$*),lms_step,$*,2)

lms_control_rounding:
	$(call lms_formal_run,lms_control/rounding,control_rounding_13,lms_step,sum_1,2)

lms_control_registers:
	$(call lms_formal_run,lms_control/registers,control_update_ignored,lms_equivalence,registers_bmc,2)

include formal/hold.mk
include formal/push_error.mk
include formal/gating.mk
include formal/port.mk

endif
