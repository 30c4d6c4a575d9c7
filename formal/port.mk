# Averager port proof: one lane's single-port schedule (formal/port)

AVERAGER_PORT_DIR ?= $(FORMAL_DIR)/averager_port
AVERAGER_PORT_CONTROLS := write_with_read read_lost write_twice deferred_write_lost deferral_from_gap \
  halves_swapped

# The statement that each control must break, and the lines that its sed
# script replaces in averager_lane.v
averager_port_breaks_write_with_read := port_single 1
averager_port_breaks_read_lost := read_at_step 1
averager_port_breaks_write_twice := write_due 1
averager_port_breaks_deferred_write_lost := write_deferred 1
averager_port_breaks_deferral_from_gap := write_on_time 2
averager_port_breaks_halves_swapped := write_sum 1

# One task of formal/port/port.sby in its own folder, on copies of the
# averager, the bin memory wrapper and the clock gate. A control first applies
# its sed script of formal/port/controls to the averager and stops unless the
# script replaced as many lines as it should.
# $(1) folder, $(2) task, $(3) the exits of sby that pass: 0 a proof,
# 2 a counterexample, 4 a failed induction step, $(4) control or empty,
# $(5) statement that must fail or empty
define averager_port_run
	rm -rf $(AVERAGER_PORT_DIR)/$(1)
	mkdir -p $(AVERAGER_PORT_DIR)/$(1)
	cp $(FORMAL_ROOT_DIR)/rtl/clock_gate.v $(FORMAL_ROOT_DIR)/rtl/sram_bins.v \
	  $(FORMAL_ROOT_DIR)/rtl/averager_lane.v $(AVERAGER_PORT_DIR)/$(1)/
	$(if $(4),set -e; cd $(AVERAGER_PORT_DIR)/$(1); \
	  sed -f $(CURDIR)/formal/port/controls/$(4).sed averager_lane.v > control.v; \
	  test $$(diff averager_lane.v control.v | grep -c '^<') -eq $(word 2,$(averager_port_breaks_$(4))) || \
	    { echo "$(4): the change did not apply to rtl/averager_lane.v"; exit 1; }; \
	  mv control.v averager_lane.v)
	cd $(AVERAGER_PORT_DIR)/$(1) && FORMAL_ROOT=$(CURDIR) FORMAL_RUN=$(AVERAGER_PORT_DIR)/$(1) \
	  $(FORMAL_SBY) -f -d run $(CURDIR)/formal/port/port.sby $(2) > sby.log 2>&1; status=$$?; \
	  grep -h -e 'summary: engine' -e 'summary: Elapsed clock' -e 'summary: .*failed assertion' \
	    -e 'summary: successful' -e 'DONE' sby.log | sed 's/^SBY [0-9:]* //'; \
	  echo "$(1): sby exit $$status, $(3) expected"; echo " $(3) " | grep -q " $$status "
	$(if $(5),@grep -q 'summary: *failed assertion port_proof\.$(5) ' $(AVERAGER_PORT_DIR)/$(1)/sby.log || \
	  { echo "$(1): the counterexample is not one to $(5)"; exit 1; })
endef

.PHONY: averager_port_proof averager_port_proof_controls

averager_port_proof:
	$(call averager_port_run,proof,proof,0,,)

# Each control must keep the proof from passing, and the statements alone,
# as a bounded check, must end in a counterexample to the one it breaks.
averager_port_proof_controls: $(addprefix averager_port_control/,$(AVERAGER_PORT_CONTROLS))

averager_port_control/%:
	$(call averager_port_run,$*/proof,proof,2 4,$*,)
	$(call averager_port_run,$*/control,control,2,$*,$(firstword $(averager_port_breaks_$*)))

# A mutant of the sign-off draw in the averager against the unmodified lane.
# The sed script of formal/mutants writes averager_lane_mutant.v and must
# change it. $(1) folder, $(2) sed script, $(3) task, $(4) the exits of sby
# that pass, $(5) statement that must fail or empty
define averager_port_mutant_run
	rm -rf $(AVERAGER_PORT_DIR)/$(1)
	mkdir -p $(AVERAGER_PORT_DIR)/$(1)
	cp $(FORMAL_ROOT_DIR)/rtl/clock_gate.v $(FORMAL_ROOT_DIR)/rtl/sram_bins.v \
	  $(FORMAL_ROOT_DIR)/rtl/averager_lane.v $(AVERAGER_PORT_DIR)/$(1)/
	sed -f $(CURDIR)/formal/mutants/$(2).sed $(FORMAL_ROOT_DIR)/rtl/averager_lane.v \
	  > $(AVERAGER_PORT_DIR)/$(1)/averager_lane_mutant.v
	test $$(diff $(FORMAL_ROOT_DIR)/rtl/averager_lane.v $(AVERAGER_PORT_DIR)/$(1)/averager_lane_mutant.v | \
	  grep -c '^>') -ge 2 || { echo "$(2): the change did not apply to rtl/averager_lane.v"; exit 1; }
	cd $(AVERAGER_PORT_DIR)/$(1) && FORMAL_ROOT=$(CURDIR) FORMAL_RUN=$(AVERAGER_PORT_DIR)/$(1) \
	  $(FORMAL_SBY) -f -d run $(CURDIR)/formal/port/port.sby $(3) > sby.log 2>&1; status=$$?; \
	  grep -h -e 'summary: engine' -e 'summary: Elapsed clock' -e 'summary: .*failed assertion' \
	    -e 'summary: successful' -e 'DONE' sby.log | sed 's/^SBY [0-9:]* //'; \
	  echo "$(1): sby exit $$status, $(4) expected"; echo " $(4) " | grep -q " $$status "
	$(if $(5),@grep -q 'summary: *failed assertion port_proof\.$(5) ' $(AVERAGER_PORT_DIR)/$(1)/sby.log || \
	  { echo "$(1): the counterexample is not one to $(5)"; exit 1; })
endef
