# The simulator's run of the bench's workload with the SRAM access monitor,
# for sram_energy in scripts/checks.mk

ifndef TOOLS_POWER_MK
TOOLS_POWER_MK := 1

POWER_SIM_EXE ?= poppy
POWER_SIM_THREADS ?= 4

# Timing checks are off, since the SRAM models' hold checks fire on the
# zero-delay RTL. The trace counts only on BENCH PASS.
.PHONY: sram_trace
sram_trace:
	@mkdir -p $(POWER_OUT)/sram_count
	@printf '%s\n' $(CHECK_MODELS) $(addprefix $(POWER_SOURCE)/,$(POWER_RTL) tb/tarawa_abc_tb.sv) \
	  $(CURDIR)/scripts/sram_monitor.sv > $(POWER_OUT)/sram_count/files.f
	@cd $(POWER_SOURCE) && $(POWER_SIM_EXE) sim --threads $(POWER_SIM_THREADS) --seed 1 -nospecify \
	  -f $(POWER_OUT)/sram_count/files.f --top tarawa_abc_tb \
	  +test=workload +cases=$(POWER_CASES) +period_ns=$(POWER_PERIOD_NS) > $(POWER_TRACE) 2>&1; status=$$?; \
	  grep -e '^ERROR' -e '^BENCH' -e '^FIGURE' $(POWER_TRACE); \
	  grep -q '^BENCH PASS' $(POWER_TRACE) && exit $$status; exit 1

endif
