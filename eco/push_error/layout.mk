# Release 2.1 (push error): the metal-only ECO on release 2.0's final database

# The ECO reads release 2.0's base variant and writes only its own, one saved
# database a step, so that a run that stops goes on from the last one.
PUSH_ERROR_VARIANT = push_error
PUSH_ERROR_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/base
PUSH_ERROR_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/$(PUSH_ERROR_VARIANT)
PUSH_ERROR_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/tarawa_abc/$(PUSH_ERROR_VARIANT)
PUSH_ERROR_FINAL ?= $(FLOW_WORK)/push_error_final
PUSH_ERROR_SEAL_RING_GDS = $(FLOW_WORK)/push_error_seal/sealring.gds
PUSH_ERROR_LAYOUT = $(CURDIR)/eco/push_error/layout
PUSH_ERROR_PICTURE = $(CURDIR)/build/tarawa_abc.push_error.png

push_error_script = $(PUSH_ERROR_LAYOUT)/$(1).tcl $(PUSH_ERROR_LAYOUT)/common.tcl

.PHONY: push_error_eco push_error_picture push_error_load_check_test

push_error_eco: $(PUSH_ERROR_FINAL)/eco_report.txt

# Wall time of a command, in the step's own file for the figures
push_error_timed = start=$$(date +%s) && $(2) && \
  echo "$(1)	$$(( $$(date +%s) - start ))" > $(PUSH_ERROR_REPORTS)/push_error_time_$(1).txt

# One session of the flow's environment in the push error variant
push_error_step = $(call push_error_timed,$(2),$(PNR_FLOW) FLOW_VARIANT=$(PUSH_ERROR_VARIANT) SDC_FILE=$(FLOW_SDC) run \
  RUN_SCRIPT=$(PUSH_ERROR_LAYOUT)/$(1).tcl RUN_LOG_NAME_STEM=$(2) ECO_STEP=$(2) $(3))

# Start: release 2.0's final database and both modes' constraints
$(PUSH_ERROR_RESULTS)/6_0_start.odb: $(PUSH_ERROR_BASE_RESULTS)/6_final.odb
	mkdir -p $(PUSH_ERROR_RESULTS) $(PUSH_ERROR_REPORTS)
	rm -f $(PUSH_ERROR_REPORTS)/push_error_*
	cp $(PUSH_ERROR_BASE_RESULTS)/6_final.sdc $(PUSH_ERROR_RESULTS)/6_0_start.sdc
	cp $(FLOW_SHIFT_SDC) $(PUSH_ERROR_RESULTS)/6_0_shift.sdc
	cp $< $@

# Timing of release 2.0, both modes
$(PUSH_ERROR_REPORTS)/push_error_before_%.txt: $(PUSH_ERROR_RESULTS)/6_0_start.odb $(call push_error_script,report)
	$(call push_error_step,report,6_0_report_$*,ECO_FROM=6_0_start.odb ECO_MODE=$* ECO_LABEL=before)

# Pins, island, load check and the rewiring, then the route of the changed nets
$(PUSH_ERROR_RESULTS)/6_1_push_edit.odb: $(PUSH_ERROR_RESULTS)/6_0_start.odb $(call push_error_script,edit) \
  $(PUSH_ERROR_LAYOUT)/plan.tcl
	$(call push_error_step,edit,6_1_push_edit,ECO_FROM=6_0_start.odb)

$(PUSH_ERROR_RESULTS)/6_2_push_route.odb: $(PUSH_ERROR_RESULTS)/6_1_push_edit.odb $(call push_error_script,route)
	$(call push_error_step,route,6_2_push_route,ECO_FROM=6_1_push_edit.odb)

# No cell changed, so the fill cells stand as release 2.0 placed them, and
# the routed database goes where the stock finish stage reads its input.
$(PUSH_ERROR_RESULTS)/6_1_fill.odb: $(PUSH_ERROR_RESULTS)/6_2_push_route.odb
	cp $< $@
	cp $(PUSH_ERROR_RESULTS)/6_0_start.sdc $(PUSH_ERROR_RESULTS)/6_1_fill.sdc
	cp $(PUSH_ERROR_RESULTS)/6_0_start.sdc $(PUSH_ERROR_RESULTS)/6_final.sdc

$(PUSH_ERROR_REPORTS)/push_error_after_%.txt: $(PUSH_ERROR_RESULTS)/6_1_fill.odb $(call push_error_script,report)
	$(call push_error_step,report,6_3_report_$*,ECO_FROM=6_1_fill.odb ECO_MODE=$* ECO_LABEL=after)

# Finish as in release 2.0: the seal ring at the die outline, the stock
# final report and GDS merge, then metal fill and device fill
$(PUSH_ERROR_RESULTS)/6_final.gds: $(PUSH_ERROR_RESULTS)/6_1_fill.odb
	mkdir -p $(dir $(PUSH_ERROR_SEAL_RING_GDS))
	FLOW_DB=$(PUSH_ERROR_RESULTS)/6_1_fill.odb FLOW_DEF=$(dir $(PUSH_ERROR_SEAL_RING_GDS))outline.def \
	  $(PNR_RUN) flow/write_def.tcl
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(call die_side,$(dir $(PUSH_ERROR_SEAL_RING_GDS))outline.def) \
	  -rd height=$(call die_side,$(dir $(PUSH_ERROR_SEAL_RING_GDS))outline.def) -rd output=$(PUSH_ERROR_SEAL_RING_GDS)
	$(call push_error_timed,6_4_finish,$(PNR_FLOW) FLOW_VARIANT=$(PUSH_ERROR_VARIANT) SDC_FILE=$(FLOW_SDC) \
	  SEAL_GDS=$(PUSH_ERROR_SEAL_RING_GDS) do-6_report do-gds)

# The stock final target with this variant's results: its finish
# prerequisite is taken as made (-o), since the rule above made it.
$(PUSH_ERROR_FINAL)/tarawa_abc.gds: $(PUSH_ERROR_RESULTS)/6_final.gds
	$(call push_error_timed,6_5_final,$(MAKE) --no-print-directory -o finish final FLOW_VARIANT=$(PUSH_ERROR_VARIANT) \
	  FLOW_FINAL=$(PUSH_ERROR_FINAL))
	cp $(PUSH_ERROR_RESULTS)/spare_used.txt $(PUSH_ERROR_FINAL)/spare_used.txt

# Figures of the ECO
PUSH_ERROR_FIGURES = $(foreach label,before after,$(foreach mode,func shift,$(PUSH_ERROR_REPORTS)/push_error_$(label)_$(mode).txt))

$(PUSH_ERROR_FINAL)/eco_report.txt: $(PUSH_ERROR_FINAL)/tarawa_abc.gds $(PUSH_ERROR_FIGURES) $(PUSH_ERROR_LAYOUT)/figures.tcl
	PUSH_ERROR_REPORTS=$(PUSH_ERROR_REPORTS) PUSH_ERROR_START_DEF=$(PUSH_ERROR_BASE_RESULTS)/6_final.def \
	  PUSH_ERROR_FINAL_DEF=$(PUSH_ERROR_FINAL)/tarawa_abc.def tclsh $(PUSH_ERROR_LAYOUT)/figures.tcl > $@.tmp
	mv $@.tmp $@
	cat $@

# Picture of the ECO's region of the final layout
push_error_picture:
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(PUSH_ERROR_FINAL)/tarawa_abc.def FLOW_PICTURE=$(PUSH_ERROR_PICTURE) \
	  SPARE_USED=$(PUSH_ERROR_FINAL)/spare_used.txt \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) -exit $(PUSH_ERROR_LAYOUT)/picture.tcl

# The load check seen to stop: a variant of its own, so that the ECO's
# reports stay as they are
PUSH_ERROR_CHECK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/push_error_load_check

push_error_load_check_test: $(PUSH_ERROR_RESULTS)/6_0_start.odb $(PUSH_ERROR_LAYOUT)/load_check_test.tcl \
  $(PUSH_ERROR_LAYOUT)/plan.tcl
	mkdir -p $(PUSH_ERROR_CHECK_RESULTS)
	cp $(PUSH_ERROR_RESULTS)/6_0_start.odb $(PUSH_ERROR_RESULTS)/6_0_start.sdc $(PUSH_ERROR_CHECK_RESULTS)/
	$(PNR_FLOW) FLOW_VARIANT=push_error_load_check SDC_FILE=$(FLOW_SDC) run \
	  RUN_SCRIPT=$(PUSH_ERROR_LAYOUT)/load_check_test.tcl RUN_LOG_NAME_STEM=load_check_test
