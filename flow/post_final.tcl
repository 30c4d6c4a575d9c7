# Timing, trees and hold buffers on the extracted final layout

source [file join [file dirname [info script]] extract_routed.tcl]
extract_routed $::env(RESULTS_DIR)/6_report.spef
source [file join [file dirname [info script]] report_clocks.tcl]
report_slack_table final
report_clock_arrivals final
report_hold_buffers final
