# core_clk trunk along the strips and channels of the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_8]
set tap_size 120
set fanout_limit 8

# Channels from the macro outline
set bins_x {}
set bins_low {}
set bins_high {}
set template_x {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match RM_IHPSG13_* $master] } {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [string match *_512x32_* $master] } {
    lappend template_x [$box xMin]
  } else {
    lappend bins_x [$box xMin] [$box xMax]
    lappend bins_low [$box yMin]
    lappend bins_high [$box yMax]
  }
}
if { [llength $macro_boxes] != 8 } {
  utl::error FLW 990 "Found [llength $macro_boxes] SRAMs, expected 8."
}
set bins_x [lsort -integer -unique $bins_x]
set bins_low [lsort -integer -unique $bins_low]
set bins_high [lsort -integer -unique $bins_high]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# The column of bins has no channel of its own, so the trunk climbs the east
# strip and each averager channel is fed from its east end.
set column_x [expr { ([lindex $bins_x end] + $halo + [$core xMax]) / 2 }]
set mouth_x [expr { [lindex $bins_x 0] - $halo / 2 }]
set west_x [expr { ([$core xMin] + [lindex [lsort -integer $template_x] 0] - $halo) / 2 }]
set template_mid_x [expr { ($west_x + $mouth_x) / 2 + $halo }]
set averager_a_y [expr { ([lindex $bins_high 0] + [lindex $bins_low 1]) / 2 }]
set averager_b_y [expr { ([lindex $bins_high 2] + [lindex $bins_low 3]) / 2 }]
set south_y [expr { ([$core yMin] + [lindex $bins_low 0] - $halo) / 2 }]
set north_y [expr { ([lindex $bins_high end] + $halo + [$core yMax]) / 2 }]

# Pad output
set pad_net [$block findNet $::core_pad_net_name]
set pad_pin ""
foreach iterm [$pad_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set pad_pin $iterm
  }
}
lassign [$pad_pin getAvgXY] found pad_x pad_y
set entry_x [expr { max($pad_x, [$core xMin] + [ord::microns_to_dbu 10.0]) }]
set entry_y [expr { [$core yMin] + [ord::microns_to_dbu 10.0] }]

# Trunk nodes as name, parent, x and y, at most 400 um apart
proc along { from to count } {
  set points {}
  for { set index 1 } { $index <= $count } { incr index } {
    lappend points [expr { round($from + double($to - $from) * $index / $count) }]
  }
  return $points
}
proc add_run { name parent points fixed axis } {
  set index 0
  foreach point $points {
    set node ${name}_$index
    if { $axis eq "x" } {
      lappend ::trunk_nodes [list $node $parent $point $fixed]
    } else {
      lappend ::trunk_nodes [list $node $parent $fixed $point]
    }
    set parent $node
    incr index
  }
  return $parent
}
set ::trunk_nodes [list [list entry pad $entry_x $entry_y]]
set x_step [ord::microns_to_dbu 400.0]
set count [expr { max(1, int(ceil(double($column_x - $entry_x) / $x_step))) }]
set foot [add_run south entry [along $entry_x $column_x $count] $south_y x]

set averager_a [add_run column_a $foot [along $south_y $averager_a_y 2] $column_x y]
set averager_b [add_run column_b $averager_a [along $averager_a_y $averager_b_y 2] $column_x y]
add_run column_n $averager_b [along $averager_b_y $north_y 1] $column_x y

# The west strip is fed straight from the entry. Fed round through the column
# channel and an averager channel, its north end came 1.8 ns after the foot
# of the channel. It also feeds the template ends of both averager channels
# and the west half of the north strip.
set y_step [expr { int(ceil(double($north_y - $entry_y) / $x_step)) }]
add_run west entry [along $entry_y $north_y $y_step] $west_x y
set west_top west_[expr { $y_step - 1 }]
set count [expr { max(1, int(ceil(double($column_x - $mouth_x) / $x_step))) }]
foreach branch { a b } node [list $averager_a $averager_b] y [list $averager_a_y $averager_b_y] {
  add_run averager_${branch} $node [along $column_x $mouth_x $count] $y x
  set nearest ""
  foreach candidate $::trunk_nodes {
    lassign $candidate name parent candidate_x candidate_y
    set distance [expr { abs($candidate_y - $y) }]
    if { [string match west_* $name] && ($nearest eq "" || $distance < $nearest_distance) } {
      set nearest $name
      set nearest_distance $distance
    }
  }
  add_run averager_${branch}_template $nearest [list $template_mid_x] $y x
}
set count [expr { max(2, int(ceil(double($column_x - $west_x) / $x_step))) }]
add_run north $west_top [lrange [along $west_x $column_x $count] 0 end-1] $north_y x

# Sinks to their nearest node
# Clock gates go onto a tap of their own at each node, so that each gated
# branch can be delayed apart from the flops after the tree is built.
proc is_gate { iterm } {
  return [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
}
set sinks [dict create]
foreach iterm [$pad_net getITerms] {
  if { $iterm == $pad_pin || ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach node $::trunk_nodes {
    lassign $node name parent node_x node_y
    set distance [expr { abs($x - $node_x) + abs($y - $node_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend sinks [list $best [is_gate $iterm]] [list $iterm $x $y]
}

proc inside_macro { x y margin } {
  foreach box $::trunk_macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin } {
      return 1
    }
  }
  return 0
}
set ::trunk_macro_boxes $macro_boxes

proc add_buffer { block master name input_net x y } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Tap buffer at the centre of its sinks, or at the node if that is on a macro
proc add_tap { block master name input_net members node_x node_y } {
  set count [llength $members]
  set x [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double($count)) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double($count)) }]
  if { [inside_macro $x $y [ord::microns_to_dbu 10.0]] } {
    set x $node_x
    set y $node_y
  }
  set tap_net [add_buffer $block $master $name $input_net $x $y]
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  return [$tap_net getName]
}

# Trunk buffers
# The fanout limit of 8 counts the child nodes and the gate tap first.
set node_nets [dict create pad $pad_net]
set children [dict create]
foreach node $::trunk_nodes {
  dict incr children [lindex $node 1]
}
dict for { key members } $sinks {
  if { [lindex $key 1] } {
    dict incr children [lindex $key 0]
  }
}
foreach node $::trunk_nodes {
  lassign $node name parent x y
  dict set node_nets $name [add_buffer $block $trunk_master clock_trunk_$name [dict get $node_nets $parent] $x $y]
}

# Taps
# Gate taps drive the gates' clock pins directly. Flop taps of more than 120
# sinks are split along the longer side of the group.
set tree_nets {}
set tap_count 0
dict for { key members } $sinks {
  lassign $key name gates
  lassign [lrange [lsearch -index 0 -inline $::trunk_nodes $name] 2 3] node_x node_y
  if { $gates } {
    add_tap $block $tap_master clock_tap_core_${name}_gates [dict get $node_nets $name] $members $node_x $node_y
    incr tap_count
    continue
  }
  set room [expr { $fanout_limit - ([dict exists $children $name] ? [dict get $children $name] : 0) }]
  set groups [expr { min($room, int(ceil(double([llength $members]) / $tap_size))) }]
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set members [lsort -integer -index [expr { $span_x > $span_y ? 1 : 2 }] $members]
  set per_group [expr { int(ceil(double([llength $members]) / $groups)) }]
  for { set group 0 } { $group < $groups } { incr group } {
    set part [lrange $members [expr { $group * $per_group }] [expr { ($group + 1) * $per_group - 1 }]]
    if { [llength $part] > 0 } {
      lappend tree_nets [add_tap $block $tap_master clock_tap_core_${name}_$group [dict get $node_nets $name] \
        $part $node_x $node_y]
      incr tap_count
    }
  }
}

# adc_clk and host_clk taps
# Each clock mux gets one tap for its flops and one for its gates, so that
# the gated branches can be evened out here too.
foreach inst [$block getInsts] {
  if { ![regexp {u_(adc|host)_clock_mux\.u_mux$} [$inst getName] -> domain] } {
    continue
  }
  set root [[$inst findITerm X] getNet]
  set flops {}
  set gates {}
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { [is_gate $iterm] } {
      lappend gates [list $iterm $x $y]
    } else {
      lappend flops [list $iterm $x $y]
    }
  }
  # Both taps stand at the mux, so that the tree builder buffers the way to
  # the registers, which can be 2 mm away.
  lassign [[$inst findITerm X] getAvgXY] found root_x root_y
  add_buffer $block $tap_master clock_tap_${domain}_flops $root $root_x $root_y
  add_buffer $block $tap_master clock_tap_${domain}_gates $root $root_x $root_y
  lappend tree_nets clock_tap_${domain}_flops_net clock_tap_${domain}_gates_net
  foreach group { flops gates } {
    set tap_net [$block findNet clock_tap_${domain}_${group}_net]
    foreach member [set $group] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
}
global_connect

# Trees under the taps and the gates
# The tree builder works only on the listed nets, so the trunk stays as
# placed. A net behind a clock gate gets no tree unless it is listed.
set gated 0
foreach inst [$block getInsts] {
  if { [string match *lgcp* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    incr gated
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 991 "core_clk trunk: [llength $::trunk_nodes] trunk buffers, $tap_count taps,\
  $gated gated nets, [llength $tree_nets] nets for the tree builder."
