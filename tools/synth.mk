# Synthesis of rtl/ into build/synth

ifndef TOOLS_SYNTH_MK
TOOLS_SYNTH_MK := 1

SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_DIR ?= $(CURDIR)/build/synth
SYNTH_SDC ?= $(CURDIR)/flow/constraints/func.sdc
SYNTH_SOURCES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
SYNTH_NETLIST = $(SYNTH_DIR)/tarawa_abc.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The stage folder guides the equivalence check, so it is written afresh with
# every netlist.
$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_SDC) $(CURDIR)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	cp $(SYNTH_SDC) $(SYNTH_DIR)/tarawa_abc.sdc
	$(SYNTH_EXE) $(CURDIR)/tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) $(SYNTH_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -e '^cells' -e '^registers' -e '^area' -e '^worst slack' $(SYNTH_DIR)/synth.log

endif
