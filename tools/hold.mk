# Release 1.1's hand-off netlist proof: eqcheck with the patched RTL as the
# reference, in a folder of its own (eco/hold/hold.mk passes these to
# handoff_equivalence in tools/handoff.mk)

ifndef TOOLS_HOLD_MK
TOOLS_HOLD_MK := 1

HOLD_EQUIVALENCE_VARS = EQCHECK_SOURCES="$(HOLD_RTL)" HANDOFF_EQUIVALENCE_DIR=$(EQCHECK_DIR)/handoff-hold

endif
