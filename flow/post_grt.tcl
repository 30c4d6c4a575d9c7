# Antennas and timing on the global routes

# The margin leaves room for the wires that detailed routing adds.
repair_antennas -ratio_margin 20
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_clocks.tcl]
report_slack_table grt
report_clock_arrivals grt
report_hold_buffers grt
