# Tap hold ECO: detailed route of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_FROM) 6_0_start.sdc
source [file join [file dirname [info script]] common.tcl]

# The router loads the wires that are left as they stand and routes the
# changed nets from their global routes.
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(HOLD_STEP)_drc.rpt -verbose 1
if { [check_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(HOLD_STEP)_drc.rpt -verbose 1
}

# Every changed net must be wired now.
set open {}
foreach net [eco_nets] {
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] > 1 } {
    lappend open [$net getName]
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 1131 "[llength $open] changed nets have no wires: [lrange $open 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_STEP).odb
