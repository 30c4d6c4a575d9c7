# tarawa_abc scan test

# Clocks
# test_mode switches the adc_clk and host_clk trees to core_clk at their muxes, so
# core_clk clocks every register and the two pad clocks reach none.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Operating mode
# test_mode is high for the whole test. scan_en stays free, so that both the shift
# paths and the capture paths between the former domains are timed at 25 MHz.
set_case_analysis 1 [get_ports test_mode]
# The muxes that test_mode selects pass A1 here. Their A0 and S arcs are
# taken off as well, because sign-off's timer otherwise carries the slew of
# those inputs through arcs that the constant select turns off (0.57 ns on the
# select net), and its hold slack at the reset synchronizers then parts from ours.
set test_muxes [get_cells {u_core.u_adc_clock_mux.u_mux u_core.u_host_clock_mux.u_mux
  u_core.u_adc_reset.u_bypass u_core.u_core_reset.u_bypass u_core.u_host_reset.u_bypass
  u_core.u_host.u_scan_high_mux_* u_core.u_host.u_scan_low_mux_*}]
set_disable_timing -from A0 -to X $test_muxes
set_disable_timing -from S -to X $test_muxes

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Tester drive
# The tester channels are modelled by a 4x buffer of the kit.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Clock slew
# The same 0.22 ns as in functional mode, which keeps the clock pins under the
# 150 ps that sign-off allows at the typical corner.
set_max_transition -clock_path 0.22 [all_clocks]

# Tester load
set_load 10.0 [all_outputs]

# Tester interface
# Every input, scan_en and rst_n included, is driven by the tester against core_clk.
set tester_inputs [get_ports {adc_a[*] adc_b[*] adc_push adc_blank adc_mode cmd_data[*] cmd_frame rst_n scan_en}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
