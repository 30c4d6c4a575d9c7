# Release 2.1's hand-off netlist proof: eqcheck with the patched RTL as the
# reference, in a folder of its own (eco/push_error/push_error.mk passes
# these to handoff_equivalence in tools/handoff.mk)

ifndef TOOLS_PUSH_ERROR_MK
TOOLS_PUSH_ERROR_MK := 1

PUSH_ERROR_EQUIVALENCE_VARS = EQCHECK_SOURCES="$(PUSH_ERROR_RTL)" HANDOFF_EQUIVALENCE_DIR=$(EQCHECK_DIR)/handoff-push-error

endif
