# Hand-off views of the final layout

HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF = $(FLOW_WORK)/final/tarawa_abc.def
HANDOFF_GDS_SOURCE = $(FLOW_WORK)/final/tarawa_abc.gds
HANDOFF_THREADS ?= 2
HANDOFF_RUN = $(subst -threads $(NUM_CORES),-threads $(HANDOFF_THREADS),$(PNR_RUN))

# Parasitics of the sign-off run when it is newer than the final DEF, else the
# flow's own extraction, which is the same file for every corner
HANDOFF_PARASITICS ?= $(CURDIR)/build/signoff/tarawa_abc/parasitics

HANDOFF_CORNERS = slow typ fast
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_IO_VOLTAGE_slow = 3.0
HANDOFF_IO_VOLTAGE_typ = 3.3
HANDOFF_IO_VOLTAGE_fast = 3.6

# Kit Liberty by corner. The SRAMs have no -40 C view, so the fast corner
# takes their -55 C one.
HANDOFF_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
HANDOFF_LIBS_slow = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(HANDOFF_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
HANDOFF_LIBS_typ = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(HANDOFF_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast = $(FLOW_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FLOW_PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(HANDOFF_MACROS),$(FLOW_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

HANDOFF_MODES = func shift
HANDOFF_LEF = $(HANDOFF_DIR)/tarawa_abc.lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/tarawa_abc.v
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tarawa_abc_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tarawa_abc_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tarawa_abc_$(mode).sdc)
HANDOFF_PADS = $(HANDOFF_DIR)/tarawa_abc_pads.csv
HANDOFF_BONDING = $(HANDOFF_DIR)/tarawa_abc_bonding.txt
HANDOFF_PAD_LEFS = $(FLOW_PLATFORM_DIR)/lef/sg13g2_io.lef $(FLOW_PLATFORM_DIR)/lef/bondpad_70x70.lef

.PHONY: handoff handoff_check pad_list pad_list_document

handoff: $(HANDOFF_DIR)/tarawa_abc.gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_MODELS) \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_PADS)
	$(handoff_read_back)

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# GDS, compared with its source and read back
$(HANDOFF_DIR)/tarawa_abc.gds: $(HANDOFF_GDS_SOURCE) | $(HANDOFF_DIR)
	cp $< $@.part
	cmp $< $@.part
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell(); box = top.dbbox(); \
	  print(f"gds: top {top.name}, {box.width():.1f} x {box.height():.1f} um"); \
	  sys.exit(top.name != "tarawa_abc" or box.empty())' $@.part
	mv $@.part $@

# Abstract and netlist from one session
$(HANDOFF_LEF) $(HANDOFF_NETLIST) &: $(HANDOFF_DB) flow/handoff.tcl | $(HANDOFF_WORK)
	rm -f $(HANDOFF_LEF) $(HANDOFF_NETLIST)
	HANDOFF_STEP=layout HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/layout.log; exit 1; }
	grep -e '^left out' $(HANDOFF_WORK)/layout.log

# Constraints of both modes as the layout and sign-off read them
$(HANDOFF_DIR)/tarawa_abc_%.sdc: flow/constraints/%.sdc | $(HANDOFF_DIR)
	cp $< $@

# The views' constraints, without the board driver
$(HANDOFF_WORK)/func_views.sdc: flow/constraints/func.sdc | $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Parasitics by corner
$(HANDOFF_DIR)/tarawa_abc_%.spef: $(HANDOFF_DB) $(wildcard $(HANDOFF_PARASITICS)/*.spef) | $(HANDOFF_DIR)
	source=$(HANDOFF_PARASITICS)/$(HANDOFF_CORNER_$*).spef; \
	if [ ! -s $$source ] || [ ! $$source -nt $(HANDOFF_DEF) ]; then source=$(FLOW_RESULTS)/6_final.spef; fi; \
	echo "parasitics $*: $$source"; cp $$source $@

# Timing views, one session a corner
# The view is written with the core voltage on IOVDD as well, so the I/O
# supply is given the value of the kit's I/O Liberty of the corner.
$(HANDOFF_DIR)/tarawa_abc_%.lib: $(HANDOFF_DIR)/tarawa_abc_%.spef $(HANDOFF_WORK)/func_views.sdc $(HANDOFF_DB) \
  flow/handoff.tcl
	rm -f $@
	HANDOFF_STEP=timing HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_views.sdc HANDOFF_SPEF=$< HANDOFF_MODEL=$@ \
	  $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	grep -e '^parasitics' $(HANDOFF_WORK)/timing_$*.log
	sed -i 's/voltage_map("IOVDD", [0-9.]*)/voltage_map("IOVDD", $(HANDOFF_IO_VOLTAGE_$*))/' $@
	grep -e 'voltage_map("IOVDD", $(HANDOFF_IO_VOLTAGE_$*))' $@

# Pad list and bonding diagram, checked against the specification
$(HANDOFF_PADS): $(HANDOFF_DEF) scripts/pad_list.py | $(HANDOFF_DIR)
	$(PYTHON) scripts/pad_list.py $(HANDOFF_DEF) --lef $(HANDOFF_PAD_LEFS) --csv $@.part \
	  --diagram $(HANDOFF_BONDING) > $(HANDOFF_WORK)/pad_list.log || { cat $(HANDOFF_WORK)/pad_list.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/pad_list.log
	test -s $(HANDOFF_BONDING)
	mv $@.part $@

pad_list: $(HANDOFF_PADS)

# The pad list part of the integration note
pad_list_document: | $(HANDOFF_WORK)
	$(PYTHON) scripts/pad_list.py $(HANDOFF_DEF) --lef $(HANDOFF_PAD_LEFS) --document doc/integration.rst \
	  --source-name build/flow/final/tarawa_abc.def > $(HANDOFF_WORK)/pad_document.log \
	  || { cat $(HANDOFF_WORK)/pad_document.log; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/pad_document.log

# Every view is read back in a fresh session
handoff_read_back = HANDOFF_STEP=check HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_typ)" \
	  HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDCS="$(HANDOFF_SDCS)" \
	  HANDOFF_SPEFS="$(HANDOFF_SPEFS)" HANDOFF_MODELS="$(HANDOFF_MODELS)" \
	  $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/check.log 2>&1; status=$$?; \
	  grep -e '^netlist' -e '^constraints' -e '^parasitics' -e '^timing view' -e '^abstract' -e '^PASS' -e '^FAIL' \
	    -e '^Error' $(HANDOFF_WORK)/check.log; exit $$status

handoff_check: | $(HANDOFF_WORK)
	$(handoff_read_back)
