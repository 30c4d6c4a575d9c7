# Worst functional setup paths of a sign-off run, data delay against clock skew

# Sign-off run and its layout
SETUP_SPLIT_SIGNOFF ?= $(CURDIR)/build/signoff/tarawa_abc_1p
SETUP_SPLIT_NETLIST ?= $(SETUP_SPLIT_SIGNOFF)/layout/final.v
SETUP_SPLIT_SPEF ?= $(SETUP_SPLIT_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SETUP_SPLIT_REPORT ?= $(SETUP_SPLIT_SIGNOFF)/report.json
SETUP_SPLIT_FIGURE ?= setup_slack_func_slow_1p08V_125C_ns
SETUP_SPLIT_SDC ?= $(CURDIR)/flow/constraints/func.sdc

# Table
SETUP_SPLIT_OUT ?= $(CURDIR)/build/setup_split/setup_split.tsv
SETUP_SPLIT_PATHS ?= 10
# A table of an earlier run here times its endpoints in place of the worst,
# or its startpoint and endpoint pairs with SETUP_SPLIT_MATCH=path.
SETUP_SPLIT_ENDPOINTS ?=
SETUP_SPLIT_MATCH ?= endpoint

# The slow corner's Liberty as sign-off reads it, with the kit's own I/O view
SETUP_SPLIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SETUP_SPLIT_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SETUP_SPLIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SETUP_SPLIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

SETUP_SPLIT_THREADS ?= 2
SETUP_SPLIT_STA = sta -no_init -no_splash -threads $(SETUP_SPLIT_THREADS) -exit
SETUP_SPLIT_LOG = $(basename $(SETUP_SPLIT_OUT)).log

.PHONY: setup_split

setup_split:
	@mkdir -p $(dir $(SETUP_SPLIT_OUT))
	@rm -f $(SETUP_SPLIT_OUT)
	@SETUP_SPLIT_LIBS="$(SETUP_SPLIT_LIBS)" SETUP_SPLIT_NETLIST=$(SETUP_SPLIT_NETLIST) \
	  SETUP_SPLIT_SPEF=$(SETUP_SPLIT_SPEF) SETUP_SPLIT_SDC=$(SETUP_SPLIT_SDC) SETUP_SPLIT_ROOT=$(CURDIR) \
	  SETUP_SPLIT_REPORT=$(SETUP_SPLIT_REPORT) SETUP_SPLIT_FIGURE=$(SETUP_SPLIT_FIGURE) \
	  SETUP_SPLIT_OUT=$(SETUP_SPLIT_OUT) SETUP_SPLIT_PATHS=$(SETUP_SPLIT_PATHS) \
	  SETUP_SPLIT_ENDPOINTS=$(SETUP_SPLIT_ENDPOINTS) SETUP_SPLIT_MATCH=$(SETUP_SPLIT_MATCH) \
	  $(SETUP_SPLIT_STA) scripts/setup_split.tcl > $(SETUP_SPLIT_LOG) 2>&1; status=$$?; \
	  grep -e '^worst' -e '^paths' -e '^FAIL' -e '^Error' $(SETUP_SPLIT_LOG); \
	  [ $$status -eq 0 ] && [ -f $(SETUP_SPLIT_OUT) ] || exit 1; \
	  column -t -s "$$(printf '\t')" $(SETUP_SPLIT_OUT)
