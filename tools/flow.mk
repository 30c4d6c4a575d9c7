# Place and route: OpenROAD-flow-scripts run by laypnr on the synthesized netlist

ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1

PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
FLOW_NETLIST ?= $(CURDIR)/build/synth/tarawa_abc.v
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

# laypnr reads OpenROAD's command line and Tcl, so the stock flow runs on it
# unchanged. Its databases are its own: pass layouts to openroad as DEF.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  PLATFORM_TCL=$(CURDIR)/tools/hooks/laypnr_settings.tcl \
  CTS_ARGS="$(PNR_CTS_ARGS)"

# Clock trees: leaves of at most 8 sinks for the kit's fanout limit, skew
# bounded, and the early SRAM pin latencies of the flow built in as skew.
# Copies of the clock muxes would miss the test clock, which is joined to
# the originals only after the tree, so none are made. The root and the
# inner levels take sg13g2_buf_16: left to pick, the tree builder ran the
# trunk from the pad as a chain of buf_4 and buf_8 at 0.3 to 0.5 ns a stage,
# and the 125 MHz netlist's core_clk came out at 4.38 ns against 3.38 ns.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -max_skew 0.3 -latency_as_skew -no_gate_clones -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16

# One-off sessions (DEF export, checks) with the same thread count
PNR_RUN = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

endif
