# Tap hold ECO: hold repair of the changed cones under one mode

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
load_design $::env(HOLD_FROM) [expr { $mode eq "shift" ? "6_0_shift.sdc" : "6_0_start.sdc" }]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] common.tcl]

set flow_dir [file normalize [file join [file dirname [info script]] .. .. .. flow]]
source [file join $flow_dir extract_routed.tcl]
set spef $::env(RESULTS_DIR)/$::env(HOLD_STEP).spef

# Margins as in release 1.0's repair on the routed layout, with the extra
# margin for paths from an input port
set margin $::env(HOLD_SLACK_MARGIN)
set port_margin [expr { $margin + $::env(HOLD_PORT_MARGIN) }]

# Delay cells with their delay at the slow and fast corners, shortest first
set delay_cells {
  sg13g2_dlygate4sd1_1 0.33 0.15
  sg13g2_dlygate4sd2_1 0.41 0.19
  sg13g2_dlygate4sd3_1 0.71 0.32
}

proc end_slack { pin check corner } {
  set path [worst_path [find_timing_paths -to $pin -path_delay $check -corner $corner]]
  if { $path eq "" } {
    return 1e9
  }
  return [get_property $path slack]
}

# Each end of a changed cone that misses the hold margin at either corner
# gets the shortest delay cell that covers the miss at both, placed beside
# it. An end whose setup slack cannot pay for the cell is left and reported.
# The padded nets join the changed ones, and the round repeats on the new
# wires until no end is left to pad.
set padded_total 0
set left {}
for { set round 1 } { $round <= 3 } { incr round } {
  extract_routed $spef
  set padding {}
  set left {}
  set seen [dict create]
  foreach corner { slow fast } {
    foreach path [find_timing_paths -path_delay min -corner $corner -through [changed_pins] \
                    -slack_max $port_margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      if { [get_property $pin is_port] } {
        lappend left "$name (port)"
        continue
      }
      set start [get_property $path startpoint]
      set end_margin [expr { [get_property $start is_port] ? $port_margin : $margin }]
      set need_slow [expr { $end_margin - [end_slack $pin min slow] }]
      set need_fast [expr { $end_margin - [end_slack $pin min fast] }]
      if { $need_slow <= 0 && $need_fast <= 0 } {
        continue
      }
      set cell ""
      foreach { candidate slow fast } $delay_cells {
        if { $slow >= $need_slow && $fast >= $need_fast } {
          set cell $candidate
          set cost $slow
          break
        }
      }
      if { $cell eq "" || [end_slack $pin max slow] < $cost + $end_margin } {
        lappend left $name
        continue
      }
      lappend padding $pin $cell
    }
  }
  foreach corner { slow fast } {
    set worst [worst_path [find_timing_paths -path_delay min -corner $corner -through [changed_pins]]]
    utl::info FLW 1143 [format "%s round %d: worst hold through the changed nets at the %s corner %.3f ns at %s" \
      $mode $round $corner [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
  utl::info FLW 1141 "$mode round $round: [expr { [llength $padding] / 2 }] ends to pad, [llength $left] left:\
    [lrange $left 0 9]"
  if { [llength $padding] == 0 } {
    break
  }

  global_route -start_incremental
  set new_cells {}
  set changed {}
  foreach { pin cell } $padding {
    set load [sta::sta_to_db_pin $pin]
    lappend changed [$load getNet]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_taphold \
      -net_name hold_taphold_net]
    lappend new_cells $buffer
    lappend changed [$load getNet]
    set point [center_of [$load getInst]]
    $buffer setLocation [expr { [lindex $point 0] - [[$buffer getMaster] getWidth] / 2 }] \
      [expr { [lindex $point 1] - [[$buffer getMaster] getHeight] / 2 }]
    open_window $buffer $point
  }
  place_new_cells $new_cells
  global_connect
  check_placement -verbose
  destroy_wires $changed
  add_eco_nets $changed
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(HOLD_STEP)_drc.rpt -verbose 1
  incr padded_total [llength $new_cells]
}
if { [llength $padding] > 0 || [llength $left] > 0 } {
  utl::error FLW 1142 "$mode: ends of the changed cones still miss the hold margin: [lrange $left 0 9]"
}

set figures [open $::env(REPORTS_DIR)/taphold_repair_${mode}.txt w]
puts $figures "hold_cells_added\t$padded_total"
puts $figures "ends_left\t[llength $left]\t[join $left { }]"
close $figures

file delete $spef {*}[glob -nocomplain [file rootname $spef]_*.spef]
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_STEP).odb
