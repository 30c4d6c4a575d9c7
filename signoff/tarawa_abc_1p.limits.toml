# tarawa-abc chip with single-port bin SRAMs, 125 MHz core grade, flat, ihp-sg13g2
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3.0

# Signal routing is limited to Metal1 to Metal5. The routing check's
# top_layer counts ports too, and this chip's signal ports are its bond
# pads on TopMetal2, so the signal-layer limit is measured by the project's
# own script on the routed wiring, and only the supply limit stands here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# functional mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# forwarded readout clock: launch and capture share one host_clk edge,
# so host_clk jitter is common to data and clock
[[timing.clock]]
name = ["rd_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.05]

# scan shift, every domain on core_clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["adc_a*", "adc_b*", "adc_push", "adc_blank", "adc_mode"]
modes = ["func"]
input_ns = [1.0, 3.5]
against = "pin"

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"

[[timing.port]]
name = ["rd_data*", "rd_valid"]
modes = ["func"]
output_ns = [1.5, -1.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["host_ready", "host_error"]
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["*"]
load_ff = 10000.0

[[goal]]
figure = "bench_msps"
min = 399.0

[[goal]]
figure = "bench_readout_us"
max = 330.0

# Die area of the single-port bin derivative: at least 25% under release
# 3.1's 10,368,400 um2. The outline that 52% utilization gives at this
# release's RTL freeze replaces it.
[[goal]]
figure = "die_area_um2"
max = 7776300.0

# Core power on the workload, all but the pad cells, as release 3.1 holds it.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 30.4
