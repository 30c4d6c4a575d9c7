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
