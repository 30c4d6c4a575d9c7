# The project's own sign-off scripts, for what the sign-off command does not measure

include tools/checks.mk

PYTHON ?= python3
CHECK_OUT = $(CURDIR)/build/checks
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/tarawa_abc_1p

# Final layout and the sign-off run's netlist, parasitics and supply currents
CHECK_DEF ?= $(CURDIR)/build/flow/final/tarawa_abc.def
CHECK_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
CHECK_IR ?= $(SIGNOFF_OUT)/ir
CHECK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
# placement in place of spef estimates the wires of an unrouted layout
CHECK_PARASITICS ?= spef
CHECK_CORE_SIDE ?= $(shell sed -n 's/^CORE_SIDE ?= *//p' flow/outline.mk)

# Kit views
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECK_PLATFORM)/lef/sg13g2_io.lef $(CHECK_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lef/$(macro).lef)

# Corners as sign-off names them. The SRAMs have no -40 C view, so the fast
# corner takes their -55 C one.
CHECK_CORNERS = slow typ fast
CHECK_CORNER_slow = slow_1p08V_125C
CHECK_CORNER_typ = typ_1p20V_25C
CHECK_CORNER_fast = fast_1p32V_m40C
CHECK_LIBS_slow = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_LIBS_typ = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECK_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
CHECK_LIBS_fast = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECK_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
CHECK_MODES = func shift
CHECK_SDC_DIR = $(CURDIR)/flow/constraints

# Cell, pad and SRAM models for simulation
CHECK_MODELS = $(CHECK_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
  $(CHECK_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/verilog/$(macro).v)
CHECK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

CHECK_ENV = CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF="$(CHECK_DEF)" CHECK_PARASITICS=$(CHECK_PARASITICS) \
  CHECK_RC_TCL=$(CHECK_PLATFORM)/setRC.tcl \
  $(foreach corner,$(CHECK_CORNERS),CHECK_LIBS_$(corner)="$(CHECK_LIBS_$(corner))" \
    CHECK_SPEF_$(corner)=$(CHECK_SPEF_DIR)/$(CHECK_CORNER_$(corner)).spef)

# A Tcl script writes its log to the check folder. The figures are printed
# and the script's exit status is kept.
# $(1) script, $(2) log name, $(3) extra environment
check_tcl = $(CHECK_ENV) $(3) $(CHECK_TCL) $(1) > $(CHECK_OUT)/$(2).log 2>&1; status=$$?; \
  grep -v $(CHECK_TCL_NOISE) $(CHECK_OUT)/$(2).log; exit $$status

CHECK_TARGETS = check_utilization check_clock_tree check_hold_buffers check_current_density \
  check_topmetal2_spacing check_clock_slew check_startup check_scan_shift check_signal_layers \
  check_unloaded_cells check_spares check_pad_ring_drc

.PHONY: signoff_scripts outline stage_delays lane_placement timing_record window_coverage $(CHECK_TARGETS)

# Every script runs, and the target fails if any of them failed.
signoff_scripts:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(CHECK_TARGETS)

$(CHECK_OUT):
	mkdir -p $@

check_utilization: | $(CHECK_OUT)
	@$(call check_tcl,scripts/utilization.tcl,utilization,CHECK_CORE_SIDE=$(CHECK_CORE_SIDE))

# Slack by mode and corner and the worst paths of a sign-off run, read from
# its own timing reports, for the run record
timing_record: | $(CHECK_OUT)
	@$(PYTHON) scripts/timing_record.py $(SIGNOFF_OUT) --modes $(CHECK_MODES) \
	  --corners $(foreach corner,$(CHECK_CORNERS),$(CHECK_CORNER_$(corner))) --output $(CHECK_OUT)/timing_record.rst

# Worst arrival of each pipeline stage in synthesis and at placement, for
# the specification's table of stage delays
stage_delays: | $(CHECK_OUT)
	@$(call check_tcl,scripts/stage_delays.tcl,stage_delays_synthesis,STAGE_NETLIST=$(SYNTH_NETLIST) \
	  CHECK_SDC=$(CHECK_SDC_DIR)/func.sdc)
	@$(call check_tcl,scripts/stage_delays.tcl,stage_delays_placement,CHECK_DEF=$(PLACED_DEF) \
	  CHECK_PARASITICS=placement CHECK_SDC=$(CHECK_SDC_DIR)/func.sdc)

# Metal coverage of each 800 um window of the fill rule beside its share of
# logic cells, from the GDS next to CHECK_DEF, as figures
window_coverage: | $(CHECK_OUT)
	$(PYTHON) scripts/window_coverage.py $(dir $(CHECK_DEF))tarawa_abc.gds $(CHECK_DEF) \
	  --lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef > $(CHECK_OUT)/window_coverage.csv

# Places of the SRAM read registers and of each lane's LMS update, as figures
lane_placement: | $(CHECK_OUT)
	@$(call check_tcl,scripts/lane_placement.tcl,lane_placement)

# The outline of the frozen RTL from a layout of it (CHECK_DEF), as the make
# include that the flow reads. OUTLINE_SOURCE names the run in its header.
OUTLINE_SOURCE ?=
outline: | $(CHECK_OUT)
	@$(call check_tcl,scripts/outline.tcl,outline,OUTLINE_FILE=$(CURDIR)/flow/outline.mk OUTLINE_SOURCE="$(OUTLINE_SOURCE)" \
	  CHECK_CORE_SIDE=$(CHECK_CORE_SIDE))

check_hold_buffers: | $(CHECK_OUT)
	@$(call check_tcl,scripts/hold_buffers.tcl,hold_buffers)

# The clock note is written even when a limit is missed.
check_clock_tree: | $(CHECK_OUT)
	@$(call check_tcl,scripts/clock_tree.tcl,clock_tree,CHECK_SDC=$(CHECK_SDC_DIR)/func.sdc \
	  CHECK_CLOCK_NOTE=$(CHECK_OUT)/clock_note.txt)

check_clock_slew: | $(CHECK_OUT)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  ( $(call check_tcl,scripts/clock_slew.tcl,clock_slew_$${mode}_$$corner,CHECK_SDC=$(CHECK_SDC_DIR)/$$mode.sdc \
	    CHECK_CORNER=$$corner) ) \
	    || failed=1; \
	done; done; exit $$failed

check_current_density: | $(CHECK_OUT)
	@$(PYTHON) scripts/current_density.py $(CHECK_IR) --def $(CHECK_DEF) --tech-lef $(CHECK_TECH_LEF) --lefs $(CHECK_LEFS)

# Signal wiring on Metal1 to Metal5, and only Metal5 over the SRAMs. The
# limits leave the signal layers to this script, since the bond-pad ports
# are on TopMetal2.
check_signal_layers: | $(CHECK_OUT)
	@$(PYTHON) scripts/signal_layers.py $(CHECK_DEF) $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lef/$(macro).lef)

# Standard cells whose outputs drive nothing
check_unloaded_cells: | $(CHECK_OUT)
	@$(PYTHON) scripts/unloaded_cells.py $(CHECK_DEF) $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef

# Spare islands: contents, ties, clocks, chains and reach. After a metal-only
# change, CHECK_SPARE_USED names its list of used cells and their connections.
CHECK_SPARE_USED ?=
check_spares: | $(CHECK_OUT)
	@$(call check_tcl,scripts/spare_check.tcl,spares,$(if $(CHECK_SPARE_USED),CHECK_SPARE_USED=$(CHECK_SPARE_USED)))

# The GDS next to CHECK_DEF is read, because the DEF leaves out the pad
# cells' and bond pads' own TopMetal2, which the straps run beside.
check_topmetal2_spacing: | $(CHECK_OUT)
	@$(PYTHON) scripts/topmetal2_spacing.py $(dir $(CHECK_DEF))tarawa_abc.gds

# The kit's main and maximal DRC decks on the pad ring, flat over the pad
# cells, which the sign-off DRC takes as black boxes. The strips reach from
# each die edge to 2 um short of the core, whose offset is the sum of the ring
# depths in flow/config.mk.
PAD_RING_DEPTH = $(shell sed -n 's/^export \(IO_SEALRING_OFFSET\|IO_BONDPAD_SIZE\|IO_LENGTH\|CORE_RING_SPACE\) = *//p' \
  flow/config.mk | paste -sd+ | sed 's/$$/ - 2/' | bc)
PAD_RING_JOBS ?= 4
check_pad_ring_drc: | $(CHECK_OUT)
	@$(PYTHON) scripts/pad_ring_drc.py $(dir $(CHECK_DEF))tarawa_abc.gds --depth $(PAD_RING_DEPTH) \
	  --out $(CHECK_OUT)/pad_ring_drc --jobs $(PAD_RING_JOBS) --threads 2

check_startup: | $(CHECK_OUT)
	@mkdir -p $(CHECK_OUT)/startup
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) tb/startup_tb.sv > $(CHECK_OUT)/startup/files.f
	@$(call check_sim,$(CHECK_OUT)/startup/files.f,startup_tb) > $(CHECK_OUT)/startup/sim.log 2>&1; \
	  status=$$?; grep $(CHECK_SIM_ERRORS) -e '^start-up' -e '^PASS' $(CHECK_OUT)/startup/sim.log | head -20; \
	  exit $$status

# The chain lengths come from the netlist, followed pin by pin.
check_scan_shift: | $(CHECK_OUT)
	@mkdir -p $(CHECK_OUT)/scan
	@$(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --args $(CHECK_OUT)/scan/chains.args
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_NETLIST) tb/scan_shift_tb.sv > $(CHECK_OUT)/scan/files.f
	@$(call check_sim_gate,$(CHECK_OUT)/scan/files.f,scan_shift_tb,$$(cat $(CHECK_OUT)/scan/chains.args)) \
	  > $(CHECK_OUT)/scan/sim.log 2>&1; status=$$?; \
	  grep $(CHECK_SIM_ERRORS) -e '^chain' -e '^memory' -e '^PASS' $(CHECK_OUT)/scan/sim.log | head -30; \
	  exit $$status

# Timing with the Metal1 to TopMetal2 fill of the GDS as grounded metal. The
# squares go into a copy of the DEF as a special net of use GROUND, which
# the extractor counts as coupling to ground, and each fill layer is also
# extracted alone to show which layer adds most. Both modes are timed at
# every corner as sign-off times them, with and without the fill, and the
# run without fill must match sign-off's slacks (FILL_SIGNOFF).
FILL_DEF ?= $(CHECK_DEF)
FILL_GDS ?= $(dir $(FILL_DEF))tarawa_abc.gds
FILL_OUT ?= $(CURDIR)/build/fill_timing
FILL_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
FILL_JOBS ?= 8
FILL_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
FILL_EXTRACTOR ?= openroad
FILL_TIMER ?= $(CHECK_PNR_EXE)
FILL_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Liberty as sign-off's configuration gives it, with the kit's own pad views
FILL_LIBS_slow = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FILL_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
FILL_LIBS_typ = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FILL_IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
FILL_LIBS_fast = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FILL_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# Capacitance scale of each corner, as sign-off and the flow scale it
FILL_SCALE_slow = 1.12
FILL_SCALE_typ = 1
FILL_SCALE_fast = 0.88

.PHONY: fill_timing
fill_timing:
	@mkdir -p $(FILL_OUT)
	$(FILL_PYTHON) scripts/fill_timing.py --def $(FILL_DEF) --gds $(FILL_GDS) --out $(FILL_OUT) \
	  --lefs $(CHECK_LEFS) --rules $(FILL_RULES) --extract-script flow/rcx.tcl \
	  --timing-script scripts/fill_timing.tcl --extractor $(FILL_EXTRACTOR) --timer $(FILL_TIMER) \
	  $(foreach corner,$(CHECK_CORNERS),--corner $(CHECK_CORNER_$(corner)) $(FILL_SCALE_$(corner)) $(FILL_LIBS_$(corner))) \
	  $(foreach mode,$(CHECK_MODES),--mode $(mode) $(CHECK_SDC_DIR)/$(mode).sdc) \
	  $(if $(FILL_SIGNOFF),--signoff $(FILL_SIGNOFF)) --jobs $(FILL_JOBS) 2>&1 | tee $(FILL_OUT)/fill_timing.log; \
	  exit $${PIPESTATUS[0]}

# Power of a sign-off run (POWER_RUN) by unit and kind, from its layout DEF
# or netlist (POWER_NETLIST), beside the phases of the workload case, and the
# own count of SRAM access energy from the simulator's run of that workload
# (sram_trace, tools/power.mk). POWER_SOURCE is the tree whose RTL, bench,
# cases and constraints belong to the run, and POWER_NOTE the integration
# note written from it. The names tag the tables. Run sram_energy first, so
# that power_breakdown can price the bin read change with its count.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(CHECK_DEF)
POWER_OUT ?= $(CURDIR)/build/power
POWER_SOURCE ?= $(CURDIR)
POWER_CASES ?= tests/cases/core_8000ps
POWER_PERIOD_NS ?= 8
POWER_RUN_NAME ?=
POWER_COUNT_NAME ?=
POWER_NOTE ?= $(CURDIR)/doc/integration.rst
POWER_TRACE = $(POWER_OUT)/sram_count/sim.log
POWER_RTL = $(shell cd $(POWER_SOURCE) && $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
POWER_NAMES = $(if $(POWER_RUN_NAME),--run-name $(POWER_RUN_NAME)) $(if $(POWER_COUNT_NAME),--count-name $(POWER_COUNT_NAME))

.PHONY: power_breakdown sram_energy
power_breakdown:
	@mkdir -p $(POWER_OUT)
	@$(PYTHON) scripts/workload_phases.py $(POWER_SOURCE)/$(POWER_CASES)/workload --period-ns $(POWER_PERIOD_NS) \
	  --json $(POWER_OUT)/phases.json
	@$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) $(POWER_NETLIST) --liberty $(CHECK_LIBS_typ) \
	  --sdc $(POWER_SOURCE)/flow/constraints/func.sdc $(if $(POWER_RUN_NAME),--run-name $(POWER_RUN_NAME)) \
	  --phases $(POWER_OUT)/phases.json $(if $(wildcard $(POWER_OUT)/sram_energy.json),--sram $(POWER_OUT)/sram_energy.json) \
	  --output $(POWER_OUT)/power_breakdown.rst --json $(POWER_OUT)/power_breakdown.json > $(POWER_OUT)/power_breakdown.log; \
	  status=$$?; grep -e '^FAIL' -e '^PASS' -e '^clock network' $(POWER_OUT)/power_breakdown.log; exit $$status

sram_energy: sram_trace
	@$(PYTHON) scripts/sram_energy.py $(POWER_TRACE) $(POWER_NAMES) --power-run $(POWER_RUN) \
	  --liberty $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_typ_1p20V_25C.lib) \
	  --note $(POWER_NOTE) --json $(POWER_OUT)/sram_energy.json \
	  --output $(POWER_OUT)/sram_energy.rst > $(POWER_OUT)/sram_energy.log; \
	  status=$$?; grep -e '^FAIL' -e 'adds' -e '^Worst' $(POWER_OUT)/sram_energy.log; exit $$status

# Worst paths of the bin macros' read and write at the slow corner, with the
# sign-off parasitics, for the run record
.PHONY: bin_paths
bin_paths: | $(CHECK_OUT)
	@$(call check_tcl,scripts/bin_paths.tcl,bin_paths,CHECK_CORNER=slow CHECK_SDC=$(CHECK_SDC_DIR)/func.sdc)
