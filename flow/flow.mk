# Layout from the synthesized netlist through detailed placement

include tools/flow.mk

FLOW_SDC ?= $(CURDIR)/flow/constraints/func.sdc
FLOW_SHIFT_SDC ?= $(CURDIR)/flow/constraints/shift.sdc
FLOW_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT)
FLOW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_LEFS = $(FLOW_PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(FLOW_PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(FLOW_PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(FLOW_SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(FLOW_SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

FLOW_LIBS = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(FLOW_SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(CURDIR)/flow/constraints/*.sdc))

PLACED_DEF = $(FLOW_WORK)/tarawa_abc.placed.def
PLACED_PICTURE = $(CURDIR)/build/tarawa_abc.placed.png

# Inputs
# The netlist and constraints enter the stock flow as its synthesis results.
# Make is told they are current (-o), so it never runs synthesis itself.
FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_BONDPAD_LEF)
FLOW_KEEP = $(foreach file,$(filter %.v %.sdc,$(FLOW_INPUTS)),-o $(file))

# Bond pad abstract with its pin on TopMetal2 alone (config.mk says why)
FLOW_BONDPAD_LEF = $(FLOW_WORK)/platform/bondpad_70x70.lef

$(FLOW_BONDPAD_LEF): $(FLOW_PLATFORM_DIR)/lef/bondpad_70x70.lef flow/bondpad_abstract.py
	mkdir -p $(@D)
	$(PYTHON) flow/bondpad_abstract.py $< $@

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@


.PHONY: floorplan global_place place cts grt route eco finish final placed_def placed_picture routed_picture spare_picture doc_pictures \
  check_floorplan \
  clean_flow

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

# Results of a stage and every later one, so that the stage runs again
stage_reset = rm -f $(foreach stage,$(1),$(FLOW_RESULTS)/$(stage)*)

# Clock trees with repair under the functional constraints, then repair
# under the shift constraints, whose result replaces the tree stage's database
cts: $(FLOW_INPUTS)
	$(call stage_reset,4_ 5_ 6_)
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) cts
	cp $(FLOW_SHIFT_SDC) $(FLOW_RESULTS)/4_shift.sdc
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb

# Detailed route from the global routes, antenna repair and the row fill
route: $(FLOW_INPUTS)
	$(call stage_reset,5_2_ 5_3_ 5_4_ 5_route 6_)
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) route

# Global route with repair and antenna diodes
grt: $(FLOW_INPUTS)
	$(call stage_reset,5_ 6_)
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) grt

# Repair on the routed layout, twice under the shift constraints and twice
# under the functional ones. A round pads each hold miss with the delay cell
# whose table delay covers it, and at its real load the cell can fall a few
# tens of picoseconds short (one scan input kept 0.027 ns of its 0.1 after a
# single shift round), so the second round tops those ends up. Each result
# replaces the routed database, so that the next round and the final target
# start from it.
eco_round = $(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
  RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2) ECO_MODE=$(1) && \
  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb

routed_report = $(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/routed_report.tcl \
  RUN_LOG_NAME_STEM=5_5_report_$(1) ECO_MODE=$(1)

eco: $(FLOW_INPUTS)
	cp $(FLOW_SHIFT_SDC) $(FLOW_RESULTS)/5_shift.sdc
	$(call eco_round,shift,1)
	$(call eco_round,shift,2)
	$(call eco_round,func,1)
	$(call eco_round,func,2)
	$(call routed_report,func)
	$(call routed_report,shift)

# Final database, extraction and the merged GDS of the stock flow, with the
# kit's seal ring merged in at the die outline
FLOW_FINAL = $(FLOW_WORK)/final
SEAL_RING_GDS = $(FLOW_WORK)/seal/sealring.gds
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
die_side = $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000 }' $(1))

finish: $(FLOW_INPUTS)
	$(call stage_reset,6_)
	mkdir -p $(dir $(SEAL_RING_GDS))
	FLOW_DB=$(FLOW_RESULTS)/5_route.odb FLOW_DEF=$(FLOW_WORK)/seal/outline.def $(PNR_RUN) flow/write_def.tcl
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(call die_side,$(FLOW_WORK)/seal/outline.def) \
	  -rd height=$(call die_side,$(FLOW_WORK)/seal/outline.def) -rd output=$(SEAL_RING_GDS)
	$(PNR_FLOW) SDC_FILE=$(FLOW_SDC) $(FLOW_KEEP) SEAL_GDS=$(SEAL_RING_GDS) finish

# TopMetal fill by the kit's filler inside the seal ring, Metal1 to Metal5
# fill of our own with the kit's squares at several grid origins, one layer a
# job, then Activ and GatPoly fill of our own between the cells, where the
# kit's step does not finish on a die of this size. The files that sign-off
# reads go to build/flow/final.
METAL_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5

final: finish
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL)/tarawa_abc.def
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(FLOW_FINAL)/top_metal_fill.gds \
	  $(FLOW_RESULTS)/6_final.gds
	jobs=""; for layer in $(METAL_FILL_LAYERS); do \
	  klayout -zz -r flow/metal_fill.py -rd input=$(FLOW_RESULTS)/6_final.gds -rd layer=$$layer \
	    -rd output=$(FLOW_FINAL)/fill_$$layer.gds > $(FLOW_FINAL)/fill_$$layer.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	cat $(foreach layer,$(METAL_FILL_LAYERS),$(FLOW_FINAL)/fill_$(layer).log); exit $$status
	klayout -zz -r flow/device_fill.py -rd input=$(FLOW_FINAL)/top_metal_fill.gds \
	  -rd metal_fill="$(foreach layer,$(METAL_FILL_LAYERS),$(FLOW_FINAL)/fill_$(layer).gds)" \
	  -rd reference=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_FINAL)/tarawa_abc.gds
	rm $(FLOW_FINAL)/top_metal_fill.gds $(foreach layer,$(METAL_FILL_LAYERS),$(FLOW_FINAL)/fill_$(layer).gds)

# Constraints, macros and supplies of a saved stage
stage_checks = FLOW_DB=$(FLOW_RESULTS)/$(1).odb FLOW_LEGAL=$(2) FLOW_LIBS="$(FLOW_LIBS)" \
  FLOW_SDC_FILES="$(FLOW_SDC_FILES)" $(PNR_RUN) flow/checks.tcl

# Views of the placed design
# The placed design is the newest of detailed and global placement, so that a
# run that stops at global placement exports its own result.
write_placed_def = FLOW_DB=$$(ls -t $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_4_place_resized.odb \
  2>/dev/null | head -n 1) FLOW_DEF=$(PLACED_DEF) \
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

routed_picture:
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_FINAL)/tarawa_abc.def FLOW_PICTURE=$(CURDIR)/build/tarawa_abc.routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -exit flow/picture.tcl

# The final layout with the spare islands marked
spare_picture:
	FLOW_LEFS="$(FLOW_LEFS)" FLOW_DEF=$(FLOW_FINAL)/tarawa_abc.def FLOW_PICTURE=$(CURDIR)/build/tarawa_abc.spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -exit flow/spare_picture.tcl

# The pictures of doc/, reduced from the last layout's and named after the level
DOC_PICTURES ?= routed placed spares
doc_pictures:
	for picture in $(DOC_PICTURES); do \
	  convert build/tarawa_abc.$$picture.png -resize 640x640 -colors 256 doc/tarawa_abc_1p_$$picture.png; done

check_floorplan:
	$(check_placed_floorplan)

clean_flow:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/tarawa_abc/$(FLOW_VARIANT)
