# Release 1.1 (tap hold): patched sources, synthesis and the ECO level
#
# Release 1.0's sources stay as they are. The patches in eco/hold/ are applied
# in name order to a copy under build/hold/src, and everything of release 1.1
# is built from that copy.

HOLD_DIR = $(CURDIR)/build/hold
HOLD_SRC = $(HOLD_DIR)/src
HOLD_PATCHES = $(sort $(wildcard $(CURDIR)/eco/hold/*.patch))
HOLD_SYNTH_DIR = $(HOLD_DIR)/synth
HOLD_SYNTH_NETLIST = $(HOLD_SYNTH_DIR)/tarawa_abc.v
HOLD_RTL_FILES = sync_bit reset_sync clock_gate clock_mux gray_fifo capture_fifo sram_template \
  sram_bins lms_update canceller averager_lane record_sequencer host_link tarawa_core tarawa_abc
HOLD_RTL = $(sort $(foreach name,$(HOLD_RTL_FILES),$(HOLD_SRC)/rtl/$(name).v))

.PHONY: hold_src hold_synth

# The copy is made afresh in a scratch folder whenever a patch or a release
# 1.0 source changes, with the cases that its generator writes, and only the
# files whose content changed are replaced, so that later stages (synthesis,
# the ECO) run again only for a change of content.
HOLD_STAMP = $(HOLD_SRC)/.patched
HOLD_NEW = $(HOLD_DIR)/src.new
HOLD_ORIGINALS = $(wildcard rtl/*.v tb/*.sv model/*.py model/tests/*.py)

hold_src: $(HOLD_STAMP)

$(HOLD_STAMP): $(HOLD_PATCHES) $(HOLD_ORIGINALS) eco/hold/hold.mk eco/hold/cases.mk
	rm -rf $(HOLD_NEW)
	mkdir -p $(HOLD_NEW) $(HOLD_SRC)
	cp -r rtl tb model $(HOLD_NEW)/
	set -e; for patch in $(HOLD_PATCHES); do \
	  echo "applying $$(basename $$patch)"; patch -d $(HOLD_NEW) -p1 --no-backup-if-mismatch -s < $$patch; done
	$(MAKE) --no-print-directory hold_cases HOLD_SRC=$(HOLD_NEW)
	rsync -r --checksum --delete --exclude .patched $(HOLD_NEW)/ $(HOLD_SRC)/
	rm -rf $(HOLD_NEW)
	touch $@

# Synthesis of the patched RTL: the reference netlist of the ECO. The
# synthesis rule itself follows the patched copy's files.
hold_synth: $(HOLD_STAMP)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(HOLD_SYNTH_DIR) SYNTH_SOURCES="$(HOLD_RTL)"

include tools/hold.mk

# Layout of release 1.1: the ECO stage on release 1.0's final database
-include eco/hold/layout.mk
-include eco/hold/cases.mk
-include eco/hold/formal.mk

HOLD_CONFIG = signoff/tarawa_abc_hold.toml
HOLD_SIGNOFF = $(CURDIR)/build/signoff/tarawa_abc_hold
HOLD_FINAL ?= $(FLOW_WORK)/hold_final
HOLD_FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tarawa_abc/hold

.PHONY: hold_layout hold_bench_ci hold_signoff hold_signoff_scripts hold_handoff hold_handoff_timing_check \
  hold_handoff_equivalence

# Everything of release 1.1 that needs only the patched sources, as CI runs it
hold_bench_ci: hold_src
	$(SIGNOFF) run $(HOLD_CONFIG) $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-ci-hold

hold_layout: hold_src hold_synth hold_eco

# The own sign-off scripts and the hand-off, pointed at release 1.1's layout,
# its sign-off run and the patched RTL
HOLD_CHECK_VARS = CHECK_DEF=$(HOLD_FINAL)/tarawa_abc.def SIGNOFF_OUT=$(HOLD_SIGNOFF) \
  CHECK_OUT=$(CURDIR)/build/checks-hold CHECK_RTL="$(HOLD_RTL)"
HOLD_HANDOFF_VARS = FLOW_VARIANT=$(HOLD_VARIANT) HANDOFF_DIR=$(CURDIR)/build/handoff-hold HANDOFF_DB=$(HOLD_FLOW_RESULTS)/6_final.odb \
  HANDOFF_DEF=$(HOLD_FINAL)/tarawa_abc.def HANDOFF_GDS_SOURCE=$(HOLD_FINAL)/tarawa_abc.gds \
  HANDOFF_SIGNOFF=$(HOLD_SIGNOFF) $(HOLD_EQUIVALENCE_VARS)

hold_signoff_scripts:
	$(MAKE) --no-print-directory signoff_scripts $(HOLD_CHECK_VARS)

hold_handoff:
	$(MAKE) --no-print-directory handoff $(HOLD_HANDOFF_VARS)

hold_handoff_timing_check:
	$(MAKE) --no-print-directory handoff_timing_check $(HOLD_HANDOFF_VARS)

hold_handoff_equivalence:
	$(MAKE) --no-print-directory handoff_equivalence $(HOLD_HANDOFF_VARS)

# Sign-off of release 1.1 with its own scripts and hand-off checks
hold_signoff: hold_layout
	$(SIGNOFF) run $(HOLD_CONFIG) $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(HOLD_SIGNOFF); status=$$?; \
	  $(MAKE) --no-print-directory hold_signoff_scripts || status=1; \
	  $(MAKE) --no-print-directory hold_handoff || status=1; \
	  $(MAKE) --no-print-directory hold_handoff_timing_check || status=1; \
	  $(MAKE) --no-print-directory hold_handoff_equivalence || status=1; \
	  exit $$status
