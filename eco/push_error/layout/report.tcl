# Push error ECO: timing of one mode on the extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
set label $::env(ECO_LABEL)
load_design $::env(ECO_FROM) [expr { $mode eq "shift" ? "6_0_shift.sdc" : "6_0_start.sdc" }]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] common.tcl]

set flow_dir [file normalize [file join [file dirname [info script]] .. .. .. flow]]
source [file join $flow_dir extract_routed.tcl]
source [file join $flow_dir report_clocks.tcl]
set spef $::env(RESULTS_DIR)/push_error_${label}_${mode}.spef
extract_routed $spef
report_slack_table push_error_${label}_${mode}

set figures [open $::env(REPORTS_DIR)/push_error_${label}_${mode}.txt w]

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

proc worst_slack { check corner args } {
  set path [worst_path [find_timing_paths -path_delay $check -corner $corner {*}$args]]
  if { $path eq "" } {
    return [list "" ""]
  }
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# The new paths, at both corners: into the setting's flip-flop and out of
# it, into the error flag, and through every changed net. The two registers
# are those whose D pins the ECO rewired; before the ECO they are the spare
# flip-flop and the error flag as release 2.0 has them.
set island_ff ""
set used_file $::env(RESULTS_DIR)/spare_used.txt
if { [file exists $used_file] } {
  set in [open $used_file]
  while { [gets $in line] >= 0 } {
    if { [regexp {^(spare_\S+_ff)\t} $line -> name] } {
      set island_ff $name
    }
  }
  close $in
}
set flops [list [plain_name [register u_core.u_sequencer.error_flag]]]
if { $island_ff ne "" } {
  lappend flops $island_ff
}
foreach name $flops {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [register u_core.u_sequencer.error_flag]
  }
  set data_pins [list [sta::db_to_sta_pin [$inst findITerm D]] [sta::db_to_sta_pin [$inst findITerm SCD]]]
  set cell [sta::db_to_sta_inst $inst]
  foreach corner { slow fast } check { max min } {
    set kind [expr { $check eq "max" ? "setup" : "hold" }]
    puts $figures [join [list ${kind}_${corner}_into $name {*}[worst_slack $check $corner -to $data_pins]] \t]
    puts $figures [join [list ${kind}_${corner}_out_of $name {*}[worst_slack $check $corner -from $cell]] \t]
  }
}

# Slew, capacitance and fanout of the changed nets
if { [odb::dbStringProperty_find $block push_error_nets] != "NULL" } {
  set pins [changed_pins]
  foreach corner { slow fast } {
    foreach check { max min } {
      set kind [expr { $check eq "max" ? "setup" : "hold" }]
      puts $figures [join [list ${kind}_${corner}_changed {*}[worst_slack $check $corner -through $pins]] \t]
    }
  }
  foreach net [eco_nets] {
    set driver [driver_of $net]
    set length 0.0
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set length [ord::dbu_to_microns [$wire getLength]]
    }
    set slew ""
    if { $driver ne "" } {
      set slew [format %.3f [get_property [sta::db_to_sta_pin $driver] slew_max]]
    }
    puts $figures [format "net\t%s\t%d\t%s\t%.1f\t%s" [$net getName] [llength [loads_of $net]] $slew $length \
      [expr { $driver eq "" ? "-" : [pin_name $driver] }]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/push_error_${label}_${mode}_electrical.txt
close $figures

file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
