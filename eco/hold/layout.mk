# Release 1.1 (tap hold): the layout ECO on release 1.0's routed database

# The ECO reads release 1.0's base variant and writes only its own, one saved
# database a step, so that a run that stops goes on from the last one.
HOLD_VARIANT = hold
HOLD_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/base
HOLD_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/$(HOLD_VARIANT)
HOLD_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/tarawa_abc/$(HOLD_VARIANT)
HOLD_FINAL ?= $(FLOW_WORK)/hold_final
HOLD_SEAL_RING_GDS = $(FLOW_WORK)/hold_seal/sealring.gds
HOLD_LAYOUT = $(CURDIR)/eco/hold/layout
HOLD_PICTURE = $(CURDIR)/build/tarawa_abc.hold.png

# Each step's script with the procedures that it shares
hold_script = $(HOLD_LAYOUT)/$(1).tcl $(HOLD_LAYOUT)/common.tcl

.PHONY: hold_eco hold_picture

hold_eco: $(HOLD_FINAL)/eco_report.txt

# Wall time of a command, in the step's own file for the figures
hold_timed = start=$$(date +%s) && $(2) && \
  echo "$(1)	$$(( $$(date +%s) - start ))" > $(HOLD_REPORTS)/taphold_time_$(1).txt

# One session of the flow's environment in the hold variant
hold_step = $(call hold_timed,$(2),$(PNR_FLOW) FLOW_VARIANT=$(HOLD_VARIANT) SDC_FILE=$(FLOW_SDC) run \
  RUN_SCRIPT=$(HOLD_LAYOUT)/$(1).tcl RUN_LOG_NAME_STEM=$(2) HOLD_STEP=$(2) $(3))

# Start: release 1.0's final database and both modes' constraints
$(HOLD_RESULTS)/6_0_start.odb: $(HOLD_BASE_RESULTS)/6_final.odb
	mkdir -p $(HOLD_RESULTS) $(HOLD_REPORTS)
	rm -f $(HOLD_REPORTS)/taphold_*
	cp $(HOLD_BASE_RESULTS)/6_final.sdc $(HOLD_RESULTS)/6_0_start.sdc
	cp $(FLOW_SHIFT_SDC) $(HOLD_RESULTS)/6_0_shift.sdc
	cp $< $@

# Timing of release 1.0, both modes
$(HOLD_REPORTS)/taphold_before_%.txt: $(HOLD_RESULTS)/6_0_start.odb $(call hold_script,report)
	$(call hold_step,report,6_0_report_$*,HOLD_FROM=6_0_start.odb ECO_MODE=$* HOLD_LABEL=before)

# New logic, scan stitch, placement in windows and the global route
$(HOLD_RESULTS)/6_1_hold_edit.odb: $(HOLD_RESULTS)/6_0_start.odb $(call hold_script,edit)
	$(call hold_step,edit,6_1_hold_edit)

$(HOLD_RESULTS)/6_2_hold_route.odb: $(HOLD_RESULTS)/6_1_hold_edit.odb $(call hold_script,route)
	$(call hold_step,route,6_2_hold_route,HOLD_FROM=6_1_hold_edit.odb)

# Hold repair of the changed cones, shift mode first
$(HOLD_RESULTS)/6_3_hold_shift.odb: $(HOLD_RESULTS)/6_2_hold_route.odb $(call hold_script,repair)
	$(call hold_step,repair,6_3_hold_shift,HOLD_FROM=6_2_hold_route.odb ECO_MODE=shift)

$(HOLD_RESULTS)/6_4_hold_func.odb: $(HOLD_RESULTS)/6_3_hold_shift.odb $(call hold_script,repair)
	$(call hold_step,repair,6_4_hold_func,HOLD_FROM=6_3_hold_shift.odb ECO_MODE=func)

# Fill, written where the stock finish stage reads its input
$(HOLD_RESULTS)/6_1_fill.odb: $(HOLD_RESULTS)/6_4_hold_func.odb $(call hold_script,fill)
	$(call hold_step,fill,6_5_hold_fill,HOLD_FROM=6_4_hold_func.odb)
	cp $(HOLD_RESULTS)/6_0_start.sdc $(HOLD_RESULTS)/6_1_fill.sdc
	cp $(HOLD_RESULTS)/6_0_start.sdc $(HOLD_RESULTS)/6_final.sdc

$(HOLD_REPORTS)/taphold_after_%.txt: $(HOLD_RESULTS)/6_1_fill.odb $(call hold_script,report)
	$(call hold_step,report,6_6_report_$*,HOLD_FROM=6_1_fill.odb ECO_MODE=$* HOLD_LABEL=after)

# Finish as in release 1.0: the seal ring at the die outline, the stock
# final report and GDS merge, then metal fill and device fill
$(HOLD_RESULTS)/6_final.gds: $(HOLD_RESULTS)/6_1_fill.odb
	mkdir -p $(dir $(HOLD_SEAL_RING_GDS))
	FLOW_DB=$(HOLD_RESULTS)/6_1_fill.odb FLOW_DEF=$(dir $(HOLD_SEAL_RING_GDS))outline.def $(PNR_RUN) flow/write_def.tcl
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(call die_side,$(dir $(HOLD_SEAL_RING_GDS))outline.def) \
	  -rd height=$(call die_side,$(dir $(HOLD_SEAL_RING_GDS))outline.def) -rd output=$(HOLD_SEAL_RING_GDS)
	$(call hold_timed,6_7_finish,$(PNR_FLOW) FLOW_VARIANT=$(HOLD_VARIANT) SDC_FILE=$(FLOW_SDC) \
	  SEAL_GDS=$(HOLD_SEAL_RING_GDS) do-6_report do-gds)

# The stock final target with this variant's results: its finish
# prerequisite is taken as made (-o), since the rule above made it.
$(HOLD_FINAL)/tarawa_abc.gds: $(HOLD_RESULTS)/6_final.gds
	$(call hold_timed,6_8_final,$(MAKE) --no-print-directory -o finish final FLOW_VARIANT=$(HOLD_VARIANT) \
	  FLOW_FINAL=$(HOLD_FINAL))

# Figures of the ECO
HOLD_FIGURES = $(foreach label,before after,$(foreach mode,func shift,$(HOLD_REPORTS)/taphold_$(label)_$(mode).txt))

$(HOLD_FINAL)/eco_report.txt: $(HOLD_FINAL)/tarawa_abc.gds $(HOLD_FIGURES) $(HOLD_LAYOUT)/figures.tcl
	HOLD_REPORTS=$(HOLD_REPORTS) HOLD_START_DEF=$(HOLD_BASE_RESULTS)/6_final.def \
	  HOLD_FINAL_DEF=$(HOLD_FINAL)/tarawa_abc.def tclsh $(HOLD_LAYOUT)/figures.tcl > $@.tmp
	mv $@.tmp $@
	cat $@

# Picture of the ECO's region of the final layout
hold_picture:
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(HOLD_FINAL)/tarawa_abc.def FLOW_PICTURE=$(HOLD_PICTURE) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) -exit $(HOLD_LAYOUT)/picture.tcl
