# tarawa_abc functional mode

# Clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

# rd_clk leaves through the same host_clk-selected mux and pad as the readout data.
create_generated_clock -name rd_clk -source [get_ports host_clk] -divide_by 1 [get_ports rd_clk]

set_clock_uncertainty -setup 0.3 [get_clocks {core_clk adc_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
# Data and rd_clk are launched by one host_clk edge, so its jitter is common to both.
set_clock_uncertainty -setup 0.05 [get_clocks rd_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Operating mode
# test_mode is low in functional use, so the clock muxes pass the pad clocks and the
# reset synchronizers drive the domain resets.
set_case_analysis 0 [get_ports test_mode]
# The muxes that test_mode selects (clock muxes, reset bypasses, readout scan
# muxes) pass A0 here. Their A1 and S arcs are taken off as well, because
# sign-off's timer otherwise carries the slew of those inputs through arcs
# that the constant select turns off, and its hold slack then parts from ours.
set test_muxes [get_cells {u_core.u_adc_clock_mux.u_mux u_core.u_host_clock_mux.u_mux
  u_core.u_adc_reset.u_bypass u_core.u_core_reset.u_bypass u_core.u_host_reset.u_bypass
  u_core.u_host.u_scan_high_mux_* u_core.u_host.u_scan_low_mux_*}]
set_disable_timing -from A1 -to X $test_muxes
set_disable_timing -from S -to X $test_muxes
# scan_en is held low outside scan test.
set_case_analysis 0 [get_ports scan_en]
# The kit's scan flip-flops check their scan data pin whatever scan_en holds, so
# case analysis leaves the shift paths in this mode. Their checks are taken off here,
# and the shift constraints time them.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drive
# The board's drivers, the clocks' included, are modelled by the kit's 4x
# buffer, the driver that the sign-off configuration names for every port.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Clock slew
# Sign-off allows 150 ps at the clock pins at the typical corner. The kit's
# buffers are 1.54 to 1.64 times slower in slew at the slow corner, so the
# trees are held to 0.22 ns there.
set_max_transition -clock_path 0.22 [get_clocks {core_clk adc_clk host_clk}]

# Board load
set_load 10.0 [all_outputs]

# ADC interface
set adc_inputs [get_ports {adc_a[*] adc_b[*] adc_push adc_blank adc_mode}]
set_input_delay -clock adc_clk -max 3.5 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# Host command interface
set command_inputs [get_ports {cmd_data[*] cmd_frame}]
set_input_delay -clock host_clk -max 11.0 $command_inputs
set_input_delay -clock host_clk -min 2.0 $command_inputs

# Host status outputs
set status_outputs [get_ports {host_ready host_error}]
set_output_delay -clock host_clk -max 8.0 $status_outputs
set_output_delay -clock host_clk -min 0.0 $status_outputs

# Forwarded clock
# The host times the readout against rd_clk itself, so the interface gives
# rd_clk no budget against host_clk. It gets the status outputs' budget, rising
# edge against rising edge and falling against falling, so that a slow clock
# path still shows.
set forwarded_clock [get_ports rd_clk]
set_output_delay -clock host_clk -rise -max 8.0 $forwarded_clock
set_output_delay -clock host_clk -rise -min 0.0 $forwarded_clock
set_output_delay -clock host_clk -clock_fall -fall -max 8.0 -add_delay $forwarded_clock
set_output_delay -clock host_clk -clock_fall -fall -min 0.0 -add_delay $forwarded_clock

# Readout, edge-aligned to rd_clk
set readout_outputs [get_ports {rd_data[*] rd_valid}]
set_output_delay -clock rd_clk -max -1.5 $readout_outputs
set_output_delay -clock rd_clk -min 1.5 $readout_outputs
set_output_delay -clock rd_clk -clock_fall -max -1.5 -add_delay $readout_outputs
set_output_delay -clock rd_clk -clock_fall -min 1.5 -add_delay $readout_outputs

# host_clk drives the select of every output mux, the rd_clk mux included, so each of
# its edges changes the pins together with the same edge of rd_clk. Check each such
# change against that edge of rd_clk, not the next one, so that both sides of the
# 1.5 ns window of the interface document (Readout) are timed. This moves the setup
# check back by a period and leaves hold on the same edge, so no path gains time.
# Paths from the output flip-flops keep the default edges, which give them until
# their half of the cycle is shown.
# The testbench asserts that the readout pins change only on an rd_clk edge,
# which these multicycles assume.
set_multicycle_path 0 -setup -rise_from [get_ports host_clk] -rise_to [get_clocks rd_clk]
set_multicycle_path 0 -setup -fall_from [get_ports host_clk] -fall_to [get_clocks rd_clk]
set_multicycle_path -1 -hold -rise_from [get_ports host_clk] -rise_to [get_clocks rd_clk]
set_multicycle_path -1 -hold -fall_from [get_ports host_clk] -fall_to [get_clocks rd_clk]

# Reset
# rst_n asserts asynchronously and is released through each domain's synchronizer.
# Bound the pad-to-synchronizer paths to one core period so every domain enters reset
# within a small part of the 40 ns minimum low time. The bound counts from the pin,
# which is given a delay of 0 for that, and it replaces every clock check of the pin.
# It ends at the synchronizers' reset pins. The bypass input of each synchronizer's
# test mux, which test_mode holds off here, carries the shift mode's hold delay cells
# (up to 9 ns of them at the slow corner) and is left out.
set reset_synchronizers [get_pins {u_core.u_adc_reset.stage*/RESET_B u_core.u_core_reset.stage*/RESET_B
  u_core.u_host_reset.stage*/RESET_B}]
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# The Gray pointers, FIFO words, status levels and reset-released flags between the
# asynchronous clocks are bounded to one period of the faster clock, so a pointer's bits
# arrive within one cycle of each other and a FIFO word settles before its synchronized
# pointer shows it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Hold between unrelated clocks has no meaning. The synchronizers take what arrives.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
