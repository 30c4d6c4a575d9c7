# Equivalence of the synthesized and placed netlists with the RTL

ifndef TOOLS_EQCHECK_MK
TOOLS_EQCHECK_MK := 1

include $(CURDIR)/tools/synth.mk

EQCHECK_EXE ?= eqcheck
EQCHECK_PNR_EXE ?= laypnr
EQCHECK_THREADS ?= 3
EQCHECK_SOURCES ?= $(SYNTH_SOURCES)
EQCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_CORE_LIBERTY = $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
EQCHECK_LIBERTY = $(EQCHECK_CORE_LIBERTY) $(EQCHECK_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQCHECK_REF = $(SYNTH_EXE) ref --top tarawa_abc --threads $(EQCHECK_THREADS)
EQCHECK_JOB = tclsh $(CURDIR)/tools/eqcheck_job.tcl

# The checker refuses paths through links, and build/ is one.
EQCHECK_DIR ?= $(shell readlink -f $(CURDIR)/build)/equivalence
# The last database of global placement, which has the chains stitched. CI
# stops there. Detailed placement repairs the netlist again, so pass its
# 3_place.odb to cover that too.
PLACED_DB ?= $(CURDIR)/build/flow/results/ihp-sg13g2/tarawa_abc/base/3_4_place_resized.odb

# Each check runs in a folder of its own with its inputs in in/. Only exit 0
# passes: 1 is a difference, 2 no answer.
define eqcheck_run
	cd $(1) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -e 'Verdict' -e 'difference' run.log | tail -n 3; echo "$(notdir $(1)): exit $$status"; exit $$status
endef

.PHONY: equivalence equivalence_synth equivalence_placed equivalence_fault

equivalence: equivalence_synth equivalence_placed

equivalence_synth: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)/synth
	mkdir -p $(EQCHECK_DIR)/synth/in
	$(EQCHECK_REF) $(foreach library,$(EQCHECK_LIBERTY),--lib $(library)) \
	  -o $(EQCHECK_DIR)/synth/in/ref.v --findings $(EQCHECK_DIR)/synth/in/findings.txt \
	  $(EQCHECK_SOURCES) > $(EQCHECK_DIR)/synth/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth/in/stages
	$(EQCHECK_JOB) $(EQCHECK_DIR)/synth/job.yaml in/netlist.v in/stages "" $(EQCHECK_THREADS) $(EQCHECK_LIBERTY)
	$(call eqcheck_run,$(EQCHECK_DIR)/synth)

# The placed netlist holds scan flip-flops and stitched chains, and the chain
# ends drive rd_data[3:0] in test mode. The check holds scan_en and test_mode
# at 0 and compares every port in functional use. The pads are logic here, so
# that the held inputs reach the core through them.
equivalence_placed: $(PLACED_DB)
	rm -rf $(EQCHECK_DIR)/placed
	mkdir -p $(EQCHECK_DIR)/placed/in
	cp $(PLACED_DB) $(EQCHECK_DIR)/placed/placed.odb
	EQCHECK_DB=$(EQCHECK_DIR)/placed/placed.odb EQCHECK_LIBERTY="$(EQCHECK_LIBERTY)" EQCHECK_PLACED=$(EQCHECK_DIR)/placed/in/netlist.v \
	  $(EQCHECK_PNR_EXE) -no_init -threads $(EQCHECK_THREADS) -exit $(CURDIR)/tools/placed_netlist.tcl \
	  > $(EQCHECK_DIR)/placed/netlist.log 2>&1
	cp $(CURDIR)/tools/eqcheck_pads.v $(EQCHECK_DIR)/placed/in/pads.v
	$(EQCHECK_REF) $(foreach library,$(EQCHECK_CORE_LIBERTY),--lib $(library)) \
	  -o $(EQCHECK_DIR)/placed/in/ref.v --findings $(EQCHECK_DIR)/placed/in/findings.txt \
	  $(EQCHECK_SOURCES) $(EQCHECK_DIR)/placed/in/pads.v > $(EQCHECK_DIR)/placed/ref.log 2>&1
	$(EQCHECK_JOB) $(EQCHECK_DIR)/placed/job.yaml "in/netlist.v in/pads.v" - "scan_en=0 test_mode=0" $(EQCHECK_THREADS) \
	  $(EQCHECK_CORE_LIBERTY)
	$(call eqcheck_run,$(EQCHECK_DIR)/placed)

# The check against a fault inside a product unit: one gate in the cone of a
# product register is swapped in a copy of the synthesized netlist, and only
# a difference found (exit 1) passes. Not part of make equivalence.
EQCHECK_FAULT_REGISTER ?= u_core.gen_lane[0].u_canceller.products[20]

equivalence_fault: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)/fault
	mkdir -p $(EQCHECK_DIR)/fault/in
	$(EQCHECK_REF) $(foreach library,$(EQCHECK_LIBERTY),--lib $(library)) \
	  -o $(EQCHECK_DIR)/fault/in/ref.v --findings $(EQCHECK_DIR)/fault/in/findings.txt \
	  $(EQCHECK_SOURCES) > $(EQCHECK_DIR)/fault/ref.log 2>&1
	$(PYTHON) $(CURDIR)/tools/eqcheck_fault.py $(SYNTH_NETLIST) '$(EQCHECK_FAULT_REGISTER)' \
	  $(EQCHECK_DIR)/fault/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/fault/in/stages
	$(EQCHECK_JOB) $(EQCHECK_DIR)/fault/job.yaml in/netlist.v in/stages "" $(EQCHECK_THREADS) $(EQCHECK_LIBERTY)
	cd $(EQCHECK_DIR)/fault && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -e 'Verdict' -e 'difference' run.log | tail -n 3; echo "fault: exit $$status, 1 expected"; test $$status -eq 1

endif
