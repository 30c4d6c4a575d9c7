# tarawa_abc layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = tarawa_abc
export DESIGN_NICKNAME = tarawa_abc
export PLATFORM = ihp-sg13g2

export SDC_FILE ?= $(FLOW_DIR)/constraints/func.sdc

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Outline
# The core side follows from the cell and macro area of a layout of the
# frozen RTL at 52% utilization (scripts/outline.tcl writes outline.mk).
# The ring depth is seal ring offset, bond pad and pad cell, then room for
# the core ring.
include $(FLOW_DIR)/outline.mk
export CORE_SIDE
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_LENGTH = 180
export IO_WIDTH = 80
export CORE_RING_SPACE = 50

IO_RING_DEPTH := $(shell echo "$(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH)" | bc)
CORE_OFFSET := $(shell echo "$(IO_RING_DEPTH) + $(CORE_RING_SPACE)" | bc)
DIE_SIDE := $(shell echo "$(CORE_SIDE) + 2 * $(CORE_OFFSET)" | bc)
CORE_END := $(shell echo "$(CORE_OFFSET) + $(CORE_SIDE)" | bc)

export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_OFFSET) $(CORE_OFFSET) $(CORE_END) $(CORE_END)

# Pad ring
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
# The kit's bond pad abstract repeats its pin on Metal2 to TopMetal2, and our
# extraction prices each copy as a plate of its own, 1.5 pF on every pad net
# that the bond pad's metal and sign-off's extraction do not have. The flow
# reads a copy with the pin on TopMetal2 alone and the rest as obstruction
# (bondpad_abstract.py, made by flow.mk), so the pad views are named here
# instead of by the platform.
KIT_PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export BONDPAD_LEF = $(WORK_HOME)/platform/bondpad_70x70.lef
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS += $(KIT_PLATFORM_DIR)/lef/sg13g2_io.lef $(BONDPAD_LEF)
export ADDITIONAL_SLOW_LIBS += $(KIT_PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS += $(KIT_PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS += $(KIT_PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS += $(KIT_PLATFORM_DIR)/gds/sg13g2_io.gds $(KIT_PLATFORM_DIR)/gds/bondpad_70x70.gds
export PAD_SLOTS_PER_EDGE = 20
export DONT_BUFFER_PORTS = 1

# Macros
# The bins form one column at the east side, each channel's pair facing
# across its averager channel and the pairs back to back one halo apart. The
# north and south strips share what the column leaves of the core's height.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# macros.tcl draws its own keep-outs, so the stock macro placer adds none.
export MACRO_PLACE_HALO = 0 0
export MACRO_HALO = 40
export AVERAGER_CHANNEL = 150
export EAST_STRIP = 250
export MACRO_PIN_ACCESS = 2
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Scan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_ends.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_swap.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export SCAN_CHAINS = 4
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# Spare cells
# Islands of 127 um2 along each band between macros narrower than the pitch,
# on a staggered grid of this pitch, and in the gaps that both leave, farthest
# first, until the reach meets the aim or the budget is spent, then moved
# while that shortens the reach (specification, Spare cells). On the 2,008 um
# core of the plan, 30 islands left a row 356 um from the nearest and 40
# reached 297 um. The 40 take 5,080 um2, inside the headroom under 52% that
# the outline leaves.
export SPARE_PITCH = 500
export SPARE_MAX_ISLANDS = 40
export SPARE_REACH_AIM = 300
# Clear of the cells placed by hand at the core edge next to their pads, and
# of the readout output cluster. Islands within 20 um of the edge, farthest
# from every register, gave a core_clk tree 0.9 ns deeper than islands kept
# 60 um away (runs/, spare cells).
export SPARE_EDGE_KEEPOUT = 60
export SPARE_READOUT_KEEPOUT = 60

# Placement
export PLACE_DENSITY ?= 0.60
# Timing-driven global placement took core_clk from -3.45 to -0.27 ns at
# detailed placement. The scan swap comes before it, so it sees the final flops.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Setup repair on the legal placement took core_clk from -0.27 to +0.62 ns
# before the tree.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export PLACE_SETUP_MARGIN = 0.1

# Clock trees
# The tree builder's own settings are in the tools' make include.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export CTS_SETUP_MARGIN = 0.1
# 1 builds core_clk on a trunk of placed buffers (clock_trunk.tcl) and
# evens out its taps after the tree (clock_trunk_balance.tcl). It is off,
# because the trunk cost more than it gained (runs/, clock trunk).
export CLOCK_TRUNK ?= 0
# Hold into the SRAMs needs 0.1 ns of margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# Extra hold margin for paths from an input port in the repair on the routed
# layout, from the correlation of our timing with sign-off's at the ports.
# Our timing of the port paths was up to 0.013 ns kinder than sign-off's
# in hold (runs/, correlation), so they get 0.02 ns more.
export HOLD_PORT_MARGIN ?= 0.02
# Setup and slew repair on the routed layout. Routing took the LMS weight
# paths from +0.56 ns at global route to -0.03 ns, where long wires out of
# small gates slowed them (runs/, spare cells), and left four SRAM enable
# pins 9 ps over their slew limit.
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_SLEW_MARGIN = 10

# Layer parasitics
# The platform's wire values for the estimates, with the cuts at the
# technology LEF's resistance as sign-off extracts them (layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# Extracted capacitance at the slow and fast corners, as sign-off scales it
# for maximum and minimum RC (extract_routed.tcl)
export RCX_CAP_SCALE_SLOW = 1.12
export RCX_CAP_SCALE_FAST = 0.88
export RCX_EXE ?= openroad
export RCX_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_drt.tcl
# The rows take decap cells before detailed routing (pre_drt.tcl). Decap cells
# added after routing break the Metal1 spacing rule M1.b, so the stock fill
# step after the router gets plain fill cells only.
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final reports
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final.tcl

export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_sdfbbp_1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS ?= 0
