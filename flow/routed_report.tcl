# Timing, trees and hold buffers of the routed design under one mode

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
load_design 5_route.odb [expr { $mode == "shift" ? "5_shift.sdc" : "5_route.sdc" }]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] extract_routed.tcl]
extract_routed $::env(RESULTS_DIR)/5_5_report_${mode}.spef

source [file join [file dirname [info script]] report_clocks.tcl]
report_slack_table ${mode}_routed
report_clock_arrivals ${mode}_routed
report_hold_buffers ${mode}_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_end_slacks $::env(REPORTS_DIR)/5_5_slacks_${mode}.tsv
