# Hand-off views of the final layout

include tools/handoff.mk

HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF = $(FLOW_WORK)/final/tarawa_abc.def
HANDOFF_GDS_SOURCE = $(FLOW_WORK)/final/tarawa_abc.gds
HANDOFF_THREADS ?= 2
HANDOFF_RUN = $(subst -threads $(NUM_CORES),-threads $(HANDOFF_THREADS),$(PNR_RUN))

# Runs that the generated parts of the integration note name. By default
# they are the folders; a recorded run passes its own names, for example
# HANDOFF_LAYOUT_RUN=layout-p5 HANDOFF_SIGNOFF_RUN=signoff-p5.
HANDOFF_LAYOUT_RUN ?= $(patsubst $(CURDIR)/%,%,$(FLOW_WORK))
HANDOFF_SIGNOFF_RUN ?= $(patsubst $(CURDIR)/%,%,$(HANDOFF_SIGNOFF))
HANDOFF_NOTE_RUNS = $(HANDOFF_LAYOUT_RUN) and $(HANDOFF_SIGNOFF_RUN)

# Parasitics of the sign-off run when it is newer than the final DEF, else the
# flow's own extraction, which is the same file for every corner
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff/tarawa_abc_1p
HANDOFF_PARASITICS ?= $(HANDOFF_SIGNOFF)/parasitics

HANDOFF_CORNERS = slow typ fast
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_IO_VOLTAGE_slow = 3.0
HANDOFF_IO_VOLTAGE_typ = 3.3
HANDOFF_IO_VOLTAGE_fast = 3.6

# Kit Liberty by corner. The SRAMs have no -40 C view, so the fast corner
# takes their -55 C one.
HANDOFF_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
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

.PHONY: handoff handoff_check pad_list pad_list_document handoff_timing_check integration_notes

handoff: $(HANDOFF_DIR)/tarawa_abc.gds $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_MODELS) \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_PADS)
	$(handoff_read_back)

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# GDS, compared with its source, read back and checked for the die outline,
# seal ring and fill
$(HANDOFF_DIR)/tarawa_abc.gds: $(HANDOFF_GDS_SOURCE) $(HANDOFF_DEF) scripts/handoff_gds.py | $(HANDOFF_WORK)
	cp $< $@.part
	cmp $< $@.part
	$(PYTHON) scripts/handoff_gds.py $@.part --def $(HANDOFF_DEF) > $(HANDOFF_WORK)/gds.log \
	  || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	grep -e '^gds' -e '^seal' -e '^PASS' $(HANDOFF_WORK)/gds.log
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
# supply is given the value of the kit's I/O Liberty of the corner. The
# writer leaves the constraints' derates out of the delay arcs, while its
# setup and hold checks have them, so the delay arcs are scaled by the
# derates afterwards.
$(HANDOFF_DIR)/tarawa_abc_%.lib: $(HANDOFF_DIR)/tarawa_abc_%.spef $(HANDOFF_WORK)/func_views.sdc $(HANDOFF_DB) \
  flow/handoff.tcl scripts/handoff_view_derate.py
	rm -f $@ $(HANDOFF_WORK)/tarawa_abc_$*.written.lib
	HANDOFF_STEP=timing HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_views.sdc HANDOFF_SPEF=$< HANDOFF_MODEL=$(HANDOFF_WORK)/tarawa_abc_$*.written.lib \
	  $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	grep -e '^parasitics' $(HANDOFF_WORK)/timing_$*.log
	sed -i 's/voltage_map("IOVDD", [0-9.]*)/voltage_map("IOVDD", $(HANDOFF_IO_VOLTAGE_$*))/' \
	  $(HANDOFF_WORK)/tarawa_abc_$*.written.lib
	grep -q -e 'voltage_map("IOVDD", $(HANDOFF_IO_VOLTAGE_$*))' $(HANDOFF_WORK)/tarawa_abc_$*.written.lib
	$(PYTHON) scripts/handoff_view_derate.py $(HANDOFF_WORK)/tarawa_abc_$*.written.lib \
	  --sdc $(HANDOFF_WORK)/func_views.sdc --output $@.part
	mv $@.part $@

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
	  --source-name "the final DEF of $(HANDOFF_LAYOUT_RUN)" > $(HANDOFF_WORK)/pad_document.log \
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

# Timing views against flat timing
# Each corner's view is timed on a board of the interface's budgets, and
# every port is timed flat on sign-off's layout and parasitics as well. A
# view that is kinder than flat timing by more than the limit at any port
# fails, and a port that cannot be compared is named with the reason.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_NOTES = $(HANDOFF_DIR)/notes
# Power by unit and kind and the own SRAM count, written after the other
# parts, since the count checks the supplies part against its run
HANDOFF_POWER = $(HANDOFF_DIR)/power
HANDOFF_NOTE_PARTS = grades timing-views timing-pins clock-note lanes gated-groups supplies power scan-chains spares \
  equivalence
HANDOFF_BUDGETS = $(HANDOFF_CHECK)/board.sdc
HANDOFF_FLAT_DB = $(HANDOFF_SIGNOFF)/layout/final.odb
HANDOFF_TIMING_LIMIT = 0.020
HANDOFF_STA = sta -no_init -no_splash -threads 1 -exit
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
# Sign-off reads the kit's own I/O Liberty, whose timing is that of the
# platform's copy.
handoff_flat_libs = $(subst $(FLOW_PLATFORM_DIR)/lib/sg13g2_io_,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_,\
  $(HANDOFF_LIBS_$(1)))
HANDOFF_VIEW_SLACKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/view_$(corner).tsv)
HANDOFF_FLAT_SLACKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/flat_$(corner).tsv)

$(HANDOFF_CHECK) $(HANDOFF_NOTES):
	mkdir -p $@

$(HANDOFF_BUDGETS): doc/interface.rst flow/constraints/func.sdc scripts/handoff_budgets.py | $(HANDOFF_CHECK)
	$(PYTHON) scripts/handoff_budgets.py doc/interface.rst --constraints flow/constraints/func.sdc --output $@.part
	mv $@.part $@

# The board driver is the kit's cell of the view's corner.
$(HANDOFF_CHECK)/view_%.tsv: $(HANDOFF_DIR)/tarawa_abc_%.lib $(HANDOFF_BUDGETS) scripts/handoff_timing.tcl
	HANDOFF_STEP=view HANDOFF_VIEW=$< HANDOFF_BUDGETS=$(HANDOFF_BUDGETS) HANDOFF_KIT_LIBS=$(firstword $(HANDOFF_LIBS_$*)) \
	  HANDOFF_WORK=$(HANDOFF_CHECK) HANDOFF_SLACKS=$@.part \
	  $(HANDOFF_STA) scripts/handoff_timing.tcl > $(HANDOFF_CHECK)/view_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECK)/view_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_CHECK)/flat_%.tsv: $(HANDOFF_FLAT_DB) $(wildcard $(HANDOFF_PARASITICS)/*.spef) flow/constraints/func.sdc \
  scripts/handoff_timing.tcl | $(HANDOFF_CHECK)
	HANDOFF_STEP=flat HANDOFF_LIBS="$(call handoff_flat_libs,$*)" HANDOFF_FLAT_DB=$(HANDOFF_FLAT_DB) \
	  HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$(HANDOFF_CORNER_$*).spef HANDOFF_SDC=$(CURDIR)/flow/constraints/func.sdc \
	  HANDOFF_ROOT=$(CURDIR) HANDOFF_SLACKS=$@.part \
	  $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF_CHECK)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHECK)/flat_$*.log; exit 1; }
	mv $@.part $@

handoff_timing_check: $(HANDOFF_VIEW_SLACKS) $(HANDOFF_FLAT_SLACKS) scripts/handoff_timing_table.py | $(HANDOFF_NOTES)
	$(PYTHON) scripts/handoff_timing_table.py --limit $(HANDOFF_TIMING_LIMIT) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECK)/view_$(corner).tsv \
	    $(HANDOFF_CHECK)/flat_$(corner).tsv $(HANDOFF_SIGNOFF)/timing/func/$(HANDOFF_CORNER_$(corner))/sta.tsv) \
	  --table $(HANDOFF_CHECK)/timing.tsv --comparison $(HANDOFF_NOTES)/timing_views.rst \
	  --pins $(HANDOFF_NOTES)/timing_pins.rst --source "make handoff_timing_check on $(HANDOFF_NOTE_RUNS)"

# Integration note
# Each generated part of doc/integration.rst is written into the notes
# folder first and then pasted between its marker lines, so the whole note
# follows the final layout with one call.
HANDOFF_CLOCK_CORNERS = slow fast
HANDOFF_CLOCK_NOTES = $(foreach corner,$(HANDOFF_CLOCK_CORNERS),$(foreach mode,func shift,\
  $(HANDOFF_NOTES)/clock_$(corner)_$(mode).tsv))

# The clock figures and the current density come from the own sign-off
# scripts' setup (scripts/checks.mk), pointed at the same layout and run.
$(HANDOFF_NOTES)/%: SIGNOFF_OUT = $(HANDOFF_SIGNOFF)
$(HANDOFF_NOTES)/%: CHECK_DEF = $(HANDOFF_DEF)

# The shift run groups the registers by the domains that the functional
# run of the same corner found.
$(HANDOFF_NOTES)/clock_%_func.tsv: $(HANDOFF_DEF) $(wildcard $(HANDOFF_PARASITICS)/*.spef) flow/constraints/func.sdc \
  scripts/handoff_clock_note.tcl | $(HANDOFF_NOTES)
	$(CHECK_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_SDC=$(CURDIR)/flow/constraints/func.sdc \
	  HANDOFF_DOMAINS=$(HANDOFF_NOTES)/domains_$*.txt HANDOFF_NOTE=$@.part \
	  $(CHECK_TCL) scripts/handoff_clock_note.tcl > $(HANDOFF_NOTES)/clock_$*_func.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_NOTES)/clock_$*_func.log; exit 1; }
	grep -e '^FAIL' -e 'ns$$' $(HANDOFF_NOTES)/clock_$*_func.log
	mv $@.part $@

$(HANDOFF_NOTES)/clock_%_shift.tsv: $(HANDOFF_NOTES)/clock_%_func.tsv flow/constraints/shift.sdc
	$(CHECK_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_SDC=$(CURDIR)/flow/constraints/shift.sdc \
	  HANDOFF_DOMAINS=$(HANDOFF_NOTES)/domains_$*.txt HANDOFF_NOTE=$@.part \
	  $(CHECK_TCL) scripts/handoff_clock_note.tcl > $(HANDOFF_NOTES)/clock_$*_shift.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_NOTES)/clock_$*_shift.log; exit 1; }
	grep -e '^FAIL' -e 'ns$$' $(HANDOFF_NOTES)/clock_$*_shift.log
	mv $@.part $@

$(HANDOFF_NOTES)/current_density.txt: $(HANDOFF_DEF) | $(HANDOFF_NOTES)
	$(PYTHON) scripts/current_density.py $(CHECK_IR) --def $(CHECK_DEF) --tech-lef $(CHECK_TECH_LEF) \
	  --lefs $(CHECK_LEFS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# Local skew by lane at the slow corner, and where the read registers and
# each lane's LMS update sit
# The clock script and the spare check write their tables before they judge
# the limits, so a limit they miss does not stop the note. Their exit status
# goes into the log, and the note names every miss and then fails.
$(HANDOFF_NOTES)/clock_tree.txt: $(HANDOFF_DEF) $(wildcard $(HANDOFF_PARASITICS)/*.spef) flow/constraints/func.sdc \
  scripts/clock_tree.tcl | $(HANDOFF_NOTES)
	rm -f $@.part
	$(CHECK_ENV) CHECK_SDC=$(CURDIR)/flow/constraints/func.sdc CHECK_CLOCK_NOTE=$@.part \
	  $(CHECK_TCL) scripts/clock_tree.tcl > $(HANDOFF_NOTES)/clock_tree.log 2>&1; \
	  echo "exit $$?" >> $(HANDOFF_NOTES)/clock_tree.log
	grep -e '^lane' -e '^FAIL' -e '^PASS' -e '^exit' $(HANDOFF_NOTES)/clock_tree.log
	test -s $@.part || { tail -n 20 $(HANDOFF_NOTES)/clock_tree.log; exit 1; }
	mv $@.part $@

$(HANDOFF_NOTES)/lane_placement.log: $(HANDOFF_DEF) scripts/lane_placement.tcl | $(HANDOFF_NOTES)
	$(CHECK_ENV) $(CHECK_TCL) scripts/lane_placement.tcl > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -e '^read registers' -e '^lane' $@.part
	mv $@.part $@

# Spare islands of the layout, for a later metal-only change
$(HANDOFF_NOTES)/spares.csv: $(HANDOFF_DEF) scripts/spare_check.tcl | $(HANDOFF_NOTES)
	rm -f $@.part
	$(CHECK_ENV) CHECK_SPARE_TABLE=$@.part $(if $(CHECK_SPARE_USED),CHECK_SPARE_USED=$(CHECK_SPARE_USED)) \
	  $(CHECK_TCL) scripts/spare_check.tcl > $(HANDOFF_NOTES)/spares.log 2>&1; \
	  echo "exit $$?" >> $(HANDOFF_NOTES)/spares.log
	grep -e '^spare' -e '^reach' -e '^FAIL' -e '^PASS' -e '^exit' $(HANDOFF_NOTES)/spares.log
	test -s $@.part || { tail -n 20 $(HANDOFF_NOTES)/spares.log; exit 1; }
	mv $@.part $@

$(HANDOFF_NOTES)/scan_chains.txt: $(HANDOFF_NETLIST) | $(HANDOFF_NOTES)
	$(PYTHON) scripts/scan_chains.py $(HANDOFF_NETLIST) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# The netlist is proven again whenever it changes.
$(HANDOFF_EQUIVALENCE_DIR)/summary.txt: $(HANDOFF_NETLIST)
	$(MAKE) --no-print-directory handoff_equivalence

# Every view, check and figure of the note, then the note itself
integration_notes: handoff handoff_timing_check $(HANDOFF_EQUIVALENCE_DIR)/summary.txt $(HANDOFF_CLOCK_NOTES) \
  $(HANDOFF_NOTES)/clock_tree.txt $(HANDOFF_NOTES)/lane_placement.log $(HANDOFF_NOTES)/current_density.txt \
  $(HANDOFF_NOTES)/scan_chains.txt $(HANDOFF_NOTES)/spares.csv $(HANDOFF_PADS) scripts/handoff_notes.py
	$(MAKE) --no-print-directory pad_list_document
	$(PYTHON) scripts/handoff_notes.py doc/integration.rst --notes $(HANDOFF_NOTES) \
	  --clock-corners $(HANDOFF_CLOCK_CORNERS) --signoff $(HANDOFF_SIGNOFF) --pads $(HANDOFF_PADS) \
	  --shift-sdc flow/constraints/shift.sdc --netlist $(HANDOFF_NETLIST) --equivalence $(HANDOFF_EQUIVALENCE_DIR) \
	  --io-voltage $(HANDOFF_IO_VOLTAGE_typ) --layout-run $(HANDOFF_LAYOUT_RUN) --signoff-run $(HANDOFF_SIGNOFF_RUN) \
	  --source "make integration_notes on $(HANDOFF_NOTE_RUNS)" \
	  --equivalence-source "make handoff_equivalence on the hand-off netlist of $(HANDOFF_LAYOUT_RUN)" \
	  --parts $(filter-out power,$(HANDOFF_NOTE_PARTS))
	$(MAKE) --no-print-directory sram_energy power_breakdown POWER_RUN=$(HANDOFF_SIGNOFF) POWER_NETLIST=$(HANDOFF_DEF) \
	  POWER_OUT=$(HANDOFF_POWER) POWER_RUN_NAME=$(HANDOFF_SIGNOFF_RUN) POWER_COUNT_NAME=$(HANDOFF_SIGNOFF_RUN)-sram-count
	$(PYTHON) scripts/handoff_notes.py doc/integration.rst --parts power --power $(HANDOFF_POWER) \
	  --source "make integration_notes on $(HANDOFF_SIGNOFF_RUN)"
