# Repair on the routed layout
#
# Times the routed design on extracted wires under one mode's constraints,
# repairs what is left, and routes only the nets that the repair touched.
# The result is timed again in a session of its own (routed_report.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
load_design 5_route.odb [expr { $mode == "shift" ? "5_shift.sdc" : "5_route.sdc" }]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_clocks.tcl]

source [file join [file dirname [info script]] extract_routed.tcl]

# Connections and places of every instance before the edits
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract_routed $::env(RESULTS_DIR)/5_4_eco.spef
report_slack_table ${mode}_eco_before

set block [ord::get_db_block]
set before [net_signatures $block]

remove_fillers
global_route -start_incremental

# Setup and slew misses that routing left, in the functional rounds, before
# the hold padding, so that the padding sees the final setup slack
if { $mode == "func" } {
  repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -repair_tns 100
  report_slack_table ${mode}_eco_setup
}

# Hold, on the extracted wires
# repair_timing times its work on placement estimates, under which the hold
# misses at the SRAM inputs do not show, so each end that misses the margin
# on the extracted wires gets a delay cell in front of it. The cell is the
# shortest that covers the miss at both corners, and an end whose setup slack
# cannot pay for it is left and reported. Setup was met at global route.
set margin $::env(HOLD_SLACK_MARGIN)
# Paths from an input port get the extra margin that the correlation with
# sign-off's timing asks for (config.mk).
set port_margin [expr { $margin + $::env(HOLD_PORT_MARGIN) }]
set delay_cells {
  sg13g2_dlygate4sd1_1 0.33 0.15
  sg13g2_dlygate4sd2_1 0.41 0.19
  sg13g2_dlygate4sd3_1 0.71 0.32
}
proc end_slack { pin check corner } {
  set paths [find_timing_paths -to $pin -path_delay $check -corner $corner]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
set padding {}
set left {}
set seen [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $port_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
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
  # A miss beyond the longest cell takes a chain of the longest, as at a scan
  # input whose first flip-flop sits next to its pad.
  set cells {}
  foreach { candidate slow fast } $delay_cells {
    if { $slow >= $need_slow && $fast >= $need_fast } {
      set cells [list $candidate]
      set cost $slow
      break
    }
  }
  if { [llength $cells] == 0 } {
    lassign [lrange $delay_cells end-2 end] candidate slow fast
    set count [expr { int(ceil(max($need_slow / $slow, $need_fast / $fast))) }]
    if { $count <= 3 } {
      set cells [lrepeat $count $candidate]
      set cost [expr { $count * $slow }]
    }
  }
  if { [llength $cells] == 0 || [end_slack $pin max slow] < $cost + $end_margin } {
    lappend left $name
    continue
  }
  lappend padding $pin $cells
}
set padded 0
foreach { pin cells } $padding {
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_eco -net_name hold_eco_net
    incr padded
  }
}
set padded "[expr { [llength $padding] / 2 }] ends with $padded cells"
utl::info FLW 992 "$padded padded for hold, [llength $left] left: [lrange $left 0 9]"
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed, moved or were resized are routed again
set after [net_signatures $block]
set touched 0
dict for { name pins } $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 991 "$touched nets are routed again."
global_route -end_incremental
source [file join [file dirname [info script]] fill_rows.tcl]
fill_rows

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
repair_antennas
if { [check_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
report_hold_buffers ${mode}_eco
