# Layout from the synthesized netlist through detailed placement

include tools/flow.mk

FLOW_SDC ?= $(CURDIR)/flow/constraints/func.sdc
FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT)
FLOW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_LEFS = $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(FLOW_PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(FLOW_PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(FLOW_SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(FLOW_SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

FLOW_LIBS = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(FLOW_SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(CURDIR)/flow/constraints/*.sdc))

PLACED_DEF = $(FLOW_WORK)/tarawa_abc.placed.def
PLACED_PICTURE = $(CURDIR)/build/tarawa_abc.placed.png

# Inputs
# The netlist and constraints enter the stock flow as its synthesis results.
# Make is told they are current (-o), so it never runs synthesis itself.
FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_KEEP = $(foreach file,$(FLOW_INPUTS),-o $(file))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@


.PHONY: floorplan global_place place placed_def placed_picture check_floorplan clean_flow

# Stages
floorplan: $(FLOW_INPUTS)
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) floorplan

# Global placement ends with the chains stitched and the netlist repaired, so
# that its checks see every scan path.
global_place: $(FLOW_INPUTS)
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) 3_4_place_resized
	$(call stage_checks,3_4_place_resized,0)

place: $(FLOW_INPUTS)
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) place
	$(call stage_checks,3_place,1)
	$(write_placed_def)
	$(draw_placed_picture)
	$(check_placed_floorplan)

# Constraints, macros and supplies of a saved stage
stage_checks = FLOW_DB=$(FLOW_RESULTS)/$(1).odb FLOW_LEGAL=$(2) FLOW_LIBS="$(FLOW_LIBS)" \
  FLOW_SDC_FILES="$(FLOW_SDC_FILES)" $(PNR_RUN) flow/checks.tcl

# Views of the placed design
write_placed_def = FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(PLACED_DEF) \
  $(PNR_RUN) flow/write_def.tcl

draw_placed_picture = FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$(PLACED_PICTURE) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -exit flow/picture.tcl

# Floorplan and scan plan of the placed design
check_placed_floorplan = FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(PLACED_DEF) \
  FLOW_CONFIG=$(CURDIR)/flow/config.mk $(PNR_RUN) scripts/check_floorplan.tcl

placed_def:
	$(write_placed_def)

placed_picture:
	$(draw_placed_picture)

check_floorplan:
	$(check_placed_floorplan)

clean_flow:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT)
