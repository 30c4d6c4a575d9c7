# Push error ECO: detailed route of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 6_0_start.sdc
source [file join [file dirname [info script]] common.tcl]

# The router loads the wires that are left as they stand and routes the
# changed nets from their global routes.
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEP)_drc.rpt -verbose 1

# Every changed net with a load must be wired now, and the antenna rule hold
# without diodes, which would be new cells.
set open {}
foreach net [eco_nets] {
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] > 1 } {
    lappend open [$net getName]
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 2131 "[llength $open] changed nets have no wires: [lrange $open 0 9]"
}
set antenna_report $::env(REPORTS_DIR)/$::env(ECO_STEP)_antenna.rpt
set violations [check_antennas -report_file $antenna_report]
if { $violations > 0 } {
  utl::error FLW 2132 "$violations antenna violations after the route, see $antenna_report."
}

# Rule check of the whole routed design
set drc_report $::env(REPORTS_DIR)/$::env(ECO_STEP)_check.rpt
detailed_route -check_only -output_drc $drc_report
set in [open $drc_report]
set count [regexp -all -line {^\s*violation type:} [read $in]]
close $in
if { $count > 0 } {
  utl::error FLW 2133 "$count router rule violations after the route, see $drc_report."
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEP).odb
