# Hold repair under the scan shift constraints
#
# The functional constraints hold scan_en low, so the stage repairs never see
# the shift and capture paths. In scan test every input is timed against
# core_clk at its pin, while the registers see it a whole tree later, so the
# paths from scan_en, rst_n and the scan inputs need delay. This session
# reads the built trees under the shift constraints alone and repairs hold.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] report_clocks.tcl]
report_slack_table shift_before

# Reset of the falling-edge readout registers on a branch of its own
# In scan test the rising-edge readout registers need delay on the reset
# from rst_n, which reaches them before their late clock. The falling-edge
# registers beside them capture half a period later and need none, but the
# repair padded the branch that they shared with four more delay cells, and
# their recovery in functional use, which has half a host_clk period, missed
# by 0.038 ns in release 3.1's first layout (runs/, release 3.1 closure).
set falling_resets [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" u_core.u_host.high_*] \
  -filter "lib_pin_name == RESET_B"]
if { [llength $falling_resets] == 0 } {
  utl::error FLW 1040 "Found no reset pins of the falling-edge readout registers."
}
set by_net [dict create]
foreach pin $falling_resets {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
dict for { net pins } $by_net {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -buffer_name readout_falling_reset \
    -net_name readout_falling_reset_net
}
utl::info FLW 1041 "[llength $falling_resets] falling-edge readout register resets set behind [dict size $by_net] buffers of their own."

# The high-phase readout registers have half a shift period to reach the
# pins against the tester's 10 ns, so setup is repaired here too.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The functional constraints hold scan_en low and take no hold from rst_n, so
# the repairs of later stages see these cells as useless and may remove them.
# Global route once took a chain of seven delay cells off rst_n and left 958
# shift hold misses at the routed layout (runs/, spare cells). The new cells
# are kept as they are.
set kept 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 993 "$kept cells of the shift repair are kept from later repairs."
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack_table shift_after
report_hold_buffers shift

orfs_write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
