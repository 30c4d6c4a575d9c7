# Equivalence of the hand-off netlist with the RTL

ifndef TOOLS_HANDOFF_MK
TOOLS_HANDOFF_MK := 1

include $(CURDIR)/tools/equivalence.mk

HANDOFF_EQUIVALENCE_DIR ?= $(EQCHECK_DIR)/handoff

# Supply pads without pins, as they stand in the hand-off netlist
EQCHECK_SUPPLY_PADS = ^ *sg13g2_IOPad(IO)?V(dd|ss) +[A-Za-z0-9_]+ *\( *\); *$$

.PHONY: handoff_equivalence

# The hand-off netlist is compared as it is handed off, antenna diodes and
# all, except for the supply pads: they have no pins, and the reference
# drops them, so the checker would find them unpaired. Like equivalence_placed,
# the check holds scan_en and test_mode at 0, compares every port in
# functional use and takes the signal pads as logic. A passing run leaves a
# summary with the netlist's hash, from which the integration note names
# the file that was proven.
handoff_equivalence: $(HANDOFF_NETLIST)
	rm -rf $(HANDOFF_EQUIVALENCE_DIR)
	mkdir -p $(HANDOFF_EQUIVALENCE_DIR)/in
	sha256sum $(HANDOFF_NETLIST) | tee $(HANDOFF_EQUIVALENCE_DIR)/netlist.sha256
	grep -E -v '$(EQCHECK_SUPPLY_PADS)' $(HANDOFF_NETLIST) > $(HANDOFF_EQUIVALENCE_DIR)/in/netlist.v
	removed=$$(grep -E -c '$(EQCHECK_SUPPLY_PADS)' $(HANDOFF_NETLIST)); echo "supply pads left out: $$removed"; \
	  test $$removed -gt 0 && ! grep -q -E 'sg13g2_IOPad(IO)?V(dd|ss)' $(HANDOFF_EQUIVALENCE_DIR)/in/netlist.v
	cp $(CURDIR)/tools/eqcheck_pads.v $(HANDOFF_EQUIVALENCE_DIR)/in/pads.v
	$(EQCHECK_REF) $(foreach library,$(EQCHECK_CORE_LIBERTY),--lib $(library)) \
	  -o $(HANDOFF_EQUIVALENCE_DIR)/in/ref.v --findings $(HANDOFF_EQUIVALENCE_DIR)/in/findings.txt \
	  $(EQCHECK_SOURCES) $(HANDOFF_EQUIVALENCE_DIR)/in/pads.v > $(HANDOFF_EQUIVALENCE_DIR)/ref.log 2>&1
	$(EQCHECK_JOB) $(HANDOFF_EQUIVALENCE_DIR)/job.yaml "in/netlist.v in/pads.v" - "scan_en=0 test_mode=0" \
	  $(EQCHECK_THREADS) $(EQCHECK_CORE_LIBERTY)
	$(call eqcheck_run,$(HANDOFF_EQUIVALENCE_DIR))
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  counted, comparison = report["counted"], report["comparison"]; \
	  print("netlist", open(sys.argv[2]).read().split()[0]); \
	  print("result", "equivalent" if report["exit_code"] == 0 else "failed"); \
	  print("compare_points", comparison["compare_points_compared"]); \
	  print("outputs", counted["outputs_compared"]); print("box_pins", counted["box_pins_compared"]); \
	  print("let_off", counted["sinks_let_off"]); print("wall_s", round(report["resources"]["wall_s"], 1))' \
	  $(HANDOFF_EQUIVALENCE_DIR)/report.json $(HANDOFF_EQUIVALENCE_DIR)/netlist.sha256 > $(HANDOFF_EQUIVALENCE_DIR)/summary.txt
	cat $(HANDOFF_EQUIVALENCE_DIR)/summary.txt

endif
