# Tap hold ECO: fill cells back into the windows

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_FROM) 6_0_start.sdc
source [file join [file dirname [info script]] common.tcl]

# Only the gaps that the ECO opened are empty. They get plain fill cells:
# decap cells placed after the router break the Metal1 spacing rule M1.b.
proc filler_count { } {
  set count 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      incr count
    }
  }
  return $count
}
set before [filler_count]
filler_placement $::env(FILL_CELLS)
set placed [expr { [filler_count] - $before }]
global_connect
check_placement -verbose

# Rule check of the whole routed design
set drc_report $::env(REPORTS_DIR)/taphold_fill_drc.rpt
detailed_route -check_only -output_drc $drc_report
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in

set figures [open $::env(REPORTS_DIR)/taphold_fill.txt w]
puts $figures "fillers_placed\t$placed"
puts $figures "drc_violations\t$violations"
close $figures
if { $violations > 0 } {
  utl::error FLW 1161 "$violations router rule violations in the filled design, see $drc_report."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
