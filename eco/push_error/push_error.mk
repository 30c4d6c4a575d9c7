# Release 2.1 (push error): patched sources, synthesis, the ECO and its level
#
# Release 2.0's sources stay as they are. The patches in eco/push_error/ are
# applied in name order to a copy under build/push_error/src, and everything
# of release 2.1 is built from that copy (sources.mk).

-include eco/push_error/sources.mk
include eco/push_error/layout.mk

# Synthesis of the patched RTL: the reference netlist of the ECO
PUSH_ERROR_SYNTH_DIR = $(CURDIR)/build/push_error/synth

.PHONY: push_error_integration_notes push_error_synth push_error_layout push_error_bench_ci push_error_signoff push_error_signoff_scripts \
  push_error_handoff push_error_handoff_timing_check push_error_handoff_equivalence

push_error_synth: push_error_src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(PUSH_ERROR_SYNTH_DIR) SYNTH_SOURCES="$(PUSH_ERROR_RTL)"

include tools/push_error.mk

PUSH_ERROR_CONFIG = signoff/tarawa_abc_push_error.toml
PUSH_ERROR_SIGNOFF = $(CURDIR)/build/signoff/tarawa_abc_push_error

push_error_layout: push_error_src push_error_synth push_error_eco

# Everything of release 2.1 that needs only the patched sources, as CI runs it
push_error_bench_ci: push_error_src
	$(SIGNOFF) run $(PUSH_ERROR_CONFIG) $(SIGNOFF_CORES) --only lock,design,bench \
	  --out build/signoff-ci-push-error

# The own sign-off scripts and the hand-off, pointed at release 2.1's layout,
# its sign-off run and the patched RTL, with the mask comparison against
# release 2.0's GDS and the spare check of what the change left
PUSH_ERROR_CHECK_VARS = CHECK_DEF=$(PUSH_ERROR_FINAL)/tarawa_abc.def SIGNOFF_OUT=$(PUSH_ERROR_SIGNOFF) \
  CHECK_OUT=$(CURDIR)/build/checks-push-error CHECK_RTL="$(PUSH_ERROR_RTL)" \
  CHECK_SPARE_USED=$(PUSH_ERROR_FINAL)/spare_used.txt \
  MASK_BEFORE=$(FLOW_FINAL)/tarawa_abc.gds MASK_AFTER=$(PUSH_ERROR_FINAL)/tarawa_abc.gds \
  MASK_REPORT=$(CURDIR)/build/checks-push-error/mask_compare.txt
PUSH_ERROR_HANDOFF_VARS = FLOW_VARIANT=$(PUSH_ERROR_VARIANT) HANDOFF_DIR=$(CURDIR)/build/handoff-push-error \
  CHECK_DEF=$(PUSH_ERROR_FINAL)/tarawa_abc.def CHECK_SPARE_USED=$(PUSH_ERROR_FINAL)/spare_used.txt \
  HANDOFF_DB=$(PUSH_ERROR_RESULTS)/6_final.odb HANDOFF_DEF=$(PUSH_ERROR_FINAL)/tarawa_abc.def \
  HANDOFF_GDS_SOURCE=$(PUSH_ERROR_FINAL)/tarawa_abc.gds HANDOFF_SIGNOFF=$(PUSH_ERROR_SIGNOFF) \
  $(PUSH_ERROR_EQUIVALENCE_VARS)

push_error_signoff_scripts:
	mkdir -p build/checks-push-error
	$(MAKE) --no-print-directory signoff_scripts mask_compare $(PUSH_ERROR_CHECK_VARS)

push_error_handoff:
	$(MAKE) --no-print-directory handoff $(PUSH_ERROR_HANDOFF_VARS)

push_error_handoff_timing_check:
	$(MAKE) --no-print-directory handoff_timing_check $(PUSH_ERROR_HANDOFF_VARS)

push_error_handoff_equivalence:
	$(MAKE) --no-print-directory handoff_equivalence $(PUSH_ERROR_HANDOFF_VARS)

# Sign-off of release 2.1 with its own scripts and hand-off checks
push_error_signoff: push_error_layout
	$(SIGNOFF) run $(PUSH_ERROR_CONFIG) $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(PUSH_ERROR_SIGNOFF); status=$$?; \
	  $(MAKE) --no-print-directory push_error_signoff_scripts || status=1; \
	  $(MAKE) --no-print-directory push_error_handoff || status=1; \
	  $(MAKE) --no-print-directory push_error_handoff_timing_check || status=1; \
	  $(MAKE) --no-print-directory push_error_handoff_equivalence || status=1; \
	  exit $$status

# Release 2.1's parts of the integration note: the spare table with the used
# island marked, the changed layers and the used cells' connections
push_error_integration_notes:
	$(MAKE) --no-print-directory $(CURDIR)/build/handoff-push-error/notes/spares.csv $(PUSH_ERROR_HANDOFF_VARS)
	$(PYTHON) scripts/handoff_notes.py doc/integration.rst --parts spares push-error \
	  --notes build/handoff-push-error/notes --mask-report build/checks-push-error/mask_compare.txt \
	  --spare-used $(PUSH_ERROR_FINAL)/spare_used.txt --eco-report $(PUSH_ERROR_FINAL)/eco_report.txt \
	  --source "make push_error_integration_notes on build/handoff-push-error and build/checks-push-error"
