# Tap hold ECO: timing of one mode on the extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
set label $::env(HOLD_LABEL)
load_design $::env(HOLD_FROM) [expr { $mode eq "shift" ? "6_0_shift.sdc" : "6_0_start.sdc" }]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] common.tcl]

set flow_dir [file normalize [file join [file dirname [info script]] .. .. .. flow]]
source [file join $flow_dir extract_routed.tcl]
source [file join $flow_dir report_clocks.tcl]
set spef $::env(RESULTS_DIR)/taphold_${label}_${mode}.spef
extract_routed $spef
report_slack_table ${label}_${mode}
report_hold_buffers ${label}_${mode}

set figures [open $::env(REPORTS_DIR)/taphold_${label}_${mode}.txt w]

# Worst setup at the slow corner and worst hold at the fast one, over the
# clocks' path groups
foreach corner { slow fast } check { max min } {
  set paths {}
  foreach clock [all_clocks] {
    lappend paths {*}[find_timing_paths -path_group [get_name $clock] -path_delay $check -corner $corner]
  }
  set worst [worst_path $paths]
  puts $figures [format "%s\t%.3f\t%s" [expr { $check eq "max" ? "setup_slow" : "hold_fast" }] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# New paths and changed cones
# Slack into each new flip-flop's data and scan pins and out of it, and the
# worst path through any net that the ECO changed, at both corners.
proc worst_slack { check corner args } {
  set path [worst_path [find_timing_paths -path_delay $check -corner $corner {*}$args]]
  if { $path eq "" } {
    return [list "" ""]
  }
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

if { [odb::dbStringProperty_find $block taphold_nets] != "NULL" } {
  foreach name { u_core.u_host.cfg_hold_taps u_core.u_sequencer.record_hold } {
    set flop [register $name]
    set data_pins [list [sta::db_to_sta_pin [$flop findITerm D]] [sta::db_to_sta_pin [$flop findITerm SCD]]]
    set cell [sta::db_to_sta_inst $flop]
    foreach corner { slow fast } check { max min } {
      set kind [expr { $check eq "max" ? "setup" : "hold" }]
      puts $figures [join [list ${kind}_${corner}_into $name {*}[worst_slack $check $corner -to $data_pins]] \t]
      puts $figures [join [list ${kind}_${corner}_out_of $name {*}[worst_slack $check $corner -from $cell]] \t]
    }
  }

  set pins [changed_pins]
  foreach corner { slow fast } {
    foreach check { max min } {
      set kind [expr { $check eq "max" ? "setup" : "hold" }]
      puts $figures [join [list ${kind}_${corner}_changed {*}[worst_slack $check $corner -through $pins]] \t]
    }
  }
}
close $figures

file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
