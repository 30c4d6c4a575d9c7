# Timing repair on the built trees

# Test clock back on the clock muxes
# Each mux gets core_clk straight from the pad through a chain of buffers
# along the core edge, at most 400 um apart. Taken from the core_clk tree, the
# test clock reached the host link 5.4 ns after the pad, which left the
# readout pads short of time in scan test.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pad_net [$block findNet $::core_pad_net_name]
set pad_pin ""
foreach iterm [$pad_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set pad_pin $iterm
  }
}
lassign [$pad_pin getAvgXY] found start_x start_y
set pitch [ord::microns_to_dbu 400.0]
set feed_cells {}
set feed_nets {}
foreach pin $::test_clock_pins {
  lassign $pin inst_name pin_name
  set mux [$block findInst $inst_name]
  lassign [[$mux findITerm $pin_name] getAvgXY] found end_x end_y
  # Along x at the pad's height, then along y
  set run_x [expr { $end_x - $start_x }]
  set run_y [expr { $end_y - $start_y }]
  set length [expr { abs($run_x) + abs($run_y) }]
  set count [expr { max(1, int(ceil(double($length) / $pitch))) }]
  set net $pad_net
  for { set index 0 } { $index < $count } { incr index } {
    set along [expr { double($length) * $index / $count }]
    if { $along <= abs($run_x) } {
      set x [expr { round($start_x + ($run_x < 0 ? -$along : $along)) }]
      set y $start_y
    } else {
      set x $end_x
      set y [expr { round($start_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))) }]
    }
    set name test_clock_[string map {. _} $inst_name]_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set next [odb::dbNet_create $block ${name}_net]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend feed_cells $name
    lappend feed_nets ${name}_net
    set net $next
  }
  [$mux findITerm $pin_name] connect $net
  utl::info FLW 970 "$inst_name/$pin_name takes core_clk from the pad through $count buffers over [ord::dbu_to_microns $length] um."
}
global_connect
set_dont_touch [get_cells $feed_cells]
set_dont_touch [get_nets $feed_nets]

source [file join [file dirname [info script]] readout_clock.tcl]

# The constraints are read again with the trees in place, so that port
# delays and latencies follow the propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { $::env(CLOCK_TRUNK) } {
  source [file join [file dirname [info script]] clock_trunk_balance.tcl]
}

source [file join [file dirname [info script]] report_clocks.tcl]
report_clock_arrivals cts

repair_timing -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack_table cts
report_clock_arrivals repaired
report_hold_buffers cts
