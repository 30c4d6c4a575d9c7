# Readout muxes on their own host_clk buffer

# The ten output muxes of the readout (rd_data, rd_valid and rd_clk) take
# host_clk as data, so no part of their clock path is common with rd_clk in
# timing, and every cell on it counts with its full derate. They stand at
# their pads since the tree was built, and now get their select from the root
# of the host_clk tree through one buffer and its repeaters. The kit's fanout
# limit of 8 needs two leaf buffers behind it, one for each half of the
# readout pads.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set buffer_master [$db findMaster sg13g2_buf_8]

set muxes {}
foreach inst [$block getInsts] {
  if { [regexp {u_host\.u_rd_(data_mux_[0-9]+|valid_mux|clk_mux)$} [$inst getName]] } {
    lappend muxes $inst
  }
}
if { [llength $muxes] != 10 } {
  utl::error FLW 972 "Found [llength $muxes] readout muxes, expected 10."
}

# Muxes from south to north
set placed [lsort -integer -index 0 [lmap mux $muxes { list [lindex [$mux getLocation] 1] $mux }]]

# Root of the host_clk tree: the output of its clock mux
set root_net ""
foreach inst [$block getInsts] {
  if { [regexp {u_host_clock_mux\.u_mux$} [$inst getName]] } {
    set root_net [[$inst findITerm X] getNet]
  }
}
if { $root_net == "" || $root_net == "NULL" } {
  utl::error FLW 974 "The host_clk clock mux was not found."
}

proc add_buffer { block master name input_net x y } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $net
}

# The common buffer stands at the clock mux, which then drives only short
# wires, and each leaf in the middle of its half of the readout pads.
set half [expr { [llength $placed] / 2 }]
set groups [list [lrange $placed 0 [expr { $half - 1 }]] [lrange $placed $half end]]
set buffer_x [expr { [$core xMax] - [ord::microns_to_dbu 20.0] }]
lassign [[lindex [lmap iterm [$root_net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getAvgXY] found root_x root_y
set common_net [add_buffer $block $buffer_master readout_clock_buffer $root_net $root_x $root_y]

# Repeaters to the readout pads
# Where the common net runs far from the mux to the readout pads, one buffer
# on it cannot keep the leaves' edge within the 0.22 ns clock-path limit at
# the slow corner (0.276 ns over 1,455 um). It gets one repeater for each
# full 800 um, spread evenly, each a stage of delay for the falling-edge
# registers behind it.
set target_y [expr { ([lindex $placed 0 0] + [lindex $placed end 0]) / 2 }]
set run_x [expr { $buffer_x - $root_x }]
set run_y [expr { $target_y - $root_y }]
set length [expr { abs($run_x) + abs($run_y) }]
set repeaters [expr { int(double($length) / [ord::microns_to_dbu 800.0]) }]
for { set index 1 } { $index <= $repeaters } { incr index } {
  set along [expr { double($length) * $index / ($repeaters + 1) }]
  if { $along <= abs($run_x) } {
    set x [expr { round($root_x + ($run_x < 0 ? -$along : $along)) }]
    set y $root_y
  } else {
    set x $buffer_x
    set y [expr { round($root_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))) }]
  }
  set common_net [add_buffer $block $buffer_master readout_clock_repeater_$index $common_net $x $y]
}
set index 0
set old_nets {}
foreach group $groups {
  set group_y [expr { ([lindex $group 0 0] + [lindex $group end 0]) / 2 }]
  set leaf_net [add_buffer $block $buffer_master readout_clock_leaf_$index $common_net $buffer_x $group_y]
  foreach item $group {
    set select [[lindex $item 1] findITerm S]
    lappend old_nets [$select getNet]
    $select disconnect
    $select connect $leaf_net
  }
  incr index
}

# Falling-edge readout registers from the common readout buffer
# Each takes host_clk through an inverter of its own. On a leaf of the tree
# they came 0.04 ns after the domain's earliest registers, and with the
# pad's 0.58 ns between the edges the domain spanned 0.62 ns. The inverters
# now take the clock from two leaves of their own behind the common buffer,
# like the output muxes that they feed.
set falling {}
foreach inst [$block getInsts] {
  if { [regexp {u_host\.(high_data\\?\[[0-9]\\?\]|high_valid)\$} [$inst getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
        lappend falling [list [lindex [$inst getLocation] 1] [$iterm getInst]]
      }
    }
  }
}
if { [llength $falling] != 9 } {
  utl::error FLW 965 "Found [llength $falling] clock inverters of the falling-edge readout registers, expected 9."
}
# In release 3.1 the rest of the domain came 0.1 ns later than in release
# 3.0 and these registers 0.46 ns ahead of its earliest rising-edge
# registers, which took the domain to 0.614 ns (runs/, release 3.1
# closure). One more buffer stage in front of their leaves brings them back
# into the tree's range. That delays only the high phase's data, which the
# output muxes select half a period after it changes.
set falling [lsort -integer -index 0 $falling]
set falling_groups [list [lrange $falling 0 4] [lrange $falling 5 end]]
set falling_y [expr { ([lindex $falling 0 0] + [lindex $falling end 0]) / 2 }]
set falling_net [add_buffer $block $buffer_master readout_falling_buffer $common_net $buffer_x $falling_y]
set index 0
foreach group $falling_groups {
  set group_y [expr { ([lindex $group 0 0] + [lindex $group end 0]) / 2 }]
  set leaf_net [add_buffer $block $buffer_master readout_falling_leaf_$index $falling_net $buffer_x $group_y]
  foreach item $group {
    set input [[lindex $item 1] findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $leaf_net
  }
  incr index
}
utl::info FLW 964 "Falling-edge readout registers take their clock inverters' input from two leaves behind a buffer of their own after the common buffer."

# Tree buffers left without a load
# The tree's leaves that fed only the readout muxes would drive nothing.
source [file join [file dirname [info script]] unloaded_buffers.tcl]
set removed [remove_unloaded_buffers $old_nets]
utl::info FLW 976 "Removed [llength $removed] clock buffers that drove nothing: $removed"
global_connect

# Repairs would take the hand-placed buffers out again.
set_dont_touch [get_cells {readout_clock_buffer readout_clock_repeater_* readout_clock_leaf_0 readout_clock_leaf_1
  readout_falling_buffer readout_falling_leaf_0 readout_falling_leaf_1}]
set_dont_touch [get_nets {readout_clock_buffer_net readout_clock_repeater_*_net readout_clock_leaf_0_net
  readout_clock_leaf_1_net readout_falling_buffer_net readout_falling_leaf_0_net readout_falling_leaf_1_net}]
utl::info FLW 975 "Readout muxes take [$root_net getName] through one buffer, $repeaters repeaters over [ord::dbu_to_microns $length] um and two leaves."

# Rising-edge output registers one buffer later
# The falling-edge readout registers take host_clk's falling edge, which the
# input pad passes about 0.58 ns later than the rising one, so they end the
# host_clk domain 0.6 ns after its earliest registers. Those are the
# rising-edge registers that drive output pads near the root (the readout's
# low half, host_ready and host_error), and they get a buffer on their clock,
# one for each tree net that feeds them, to keep the domain's skew within
# 0.6 ns.
set rising [get_pins {u_core.u_host.low_data*/CLK u_core.u_host.low_valid*/CLK
  u_core.u_host.host_ready$*/CLK u_core.u_host.host_error$*/CLK}]
if { [llength $rising] != 11 } {
  utl::error FLW 968 "Found [llength $rising] rising-edge output registers, expected 11."
}
set by_net [dict create]
foreach pin $rising {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
dict for { net pins } $by_net {
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -buffer_name readout_skew \
    -net_name readout_skew_net
}
set_dont_touch [get_cells readout_skew*]
set_dont_touch [get_nets readout_skew_net*]
utl::info FLW 969 "Rising-edge output registers take their clock through [llength [get_cells readout_skew*]] buffers."
