# Tools that run the project's own sign-off scripts (scripts/checks.mk)

ifndef TOOLS_CHECKS_MK
TOOLS_CHECKS_MK := 1

CHECK_THREADS ?= 2

# Layout scripts in OpenROAD's Tcl, run by laypnr
CHECK_PNR_EXE ?= laypnr
CHECK_TCL = $(CHECK_PNR_EXE) -no_init -threads $(CHECK_THREADS) -exit

# Tool messages kept out of the printed figures
CHECK_TCL_NOISE = -e '^read ' -e '^generated-by' -e '^wrote ' -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD' -e '^Features' \
  -e '^This program' -e '^Components'

# Four-state simulation with Poppy, which exits 1 on an error, a fatal or a
# failed assertion. Gate-level runs leave out the cells' specify blocks,
# because only the order of the shift is under test.
# $(1) file list, $(2) top module, $(3) plusargs
CHECK_SIM_EXE ?= poppy
check_sim = $(CHECK_SIM_EXE) sim --threads $(CHECK_THREADS) --seed 1 -f $(1) --top $(2) $(3)
check_sim_gate = $(call check_sim,$(1),$(2),-nospecify $(3))

# The simulator's own error lines in a log
CHECK_SIM_ERRORS = -e '^ERROR'

endif
