# Tap hold ECO: the new logic, its scan stitch and its placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] common.tcl]

set fillers_removed 0
set new_cells {}
set new_names [dict create]
set touched {}

# The incremental global route follows every edit from here on.
global_route -start_incremental

# Edits
# Every pin that changes net goes through attach, which notes both nets for
# the reroute.
proc attach { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

proc add_instance { name master } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $inst == "NULL" } {
    utl::error FLW 1111 "Could not add $name ($master)."
  }
  lappend ::new_cells $inst
  dict set ::new_names [$inst getName] 1
  return $inst
}

# A new gate with its inputs given as pin and net pairs. Its output drives a
# new net named after it, which it returns.
proc add_gate { name master inputs } {
  set inst [add_instance $::eco_prefix$name $master]
  foreach { pin net } $inputs {
    attach [$inst findITerm $pin] $net
  }
  set out [odb::dbNet_create $::block $::eco_prefix${name}_out]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      attach $iterm $out
    }
  }
  return $out
}

# An existing gate of this kind whose inputs are exactly these nets, in any
# order, or a new one
proc shared_gate { name master nets } {
  foreach iterm [loads_of [lindex $nets 0]] {
    set inst [$iterm getInst]
    if { ![string match $master [[$inst getMaster] getName]] } {
      continue
    }
    set inputs [lmap input [signal_inputs $inst] { [$input getNet] getName }]
    if { [lsort $inputs] eq [lsort [lmap net $nets { $net getName }]] } {
      return [output_net $inst]
    }
  }
  set pins {}
  foreach pin { A B C D } net $nets {
    if { $net ne "" } {
      lappend pins $pin $net
    }
  }
  return [add_gate $name [string map { * 1 } $master] $pins]
}

proc complement { name net } {
  return [shared_gate $name sg13g2_inv_* [list $net]]
}

# The first cell behind a pin that is not a buffer
proc logic_driver { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set inst [[driver_of $net] getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  utl::error FLW 1112 "More than 8 buffers in front of [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]."
}

# Packet check: opcode 6 with three nibbles
# The command FIFO's entries take kind bit k as nor2(~frame_opcode[k],
# frame_bad), where frame_bad is low for a well-formed packet of a known
# opcode. frame_bad is the one input that the gates of bits 28 to 30 share.
# For opcode 6 it is replaced by the length and check test of the new packet,
# so the FIFO takes kind 6 instead of the drop kind 0, and every other opcode
# keeps its test.
foreach field { opcode length check } {
  set $field [lmap bit { 0 1 2 3 } { register_q "u_core.u_host.frame_$field\[$bit\]" }]
}
set kind_gates [lmap bit { 28 29 30 } {
  logic_driver [[register "u_core.u_host.u_command_fifo.g_entry\[0\].data\[$bit\]"] findITerm D]
}]
set shared {}
foreach gate $kind_gates {
  if { ![string match sg13g2_nor2_* [[$gate getMaster] getName]] } {
    utl::error FLW 1113 "Kind bit gate [plain_name $gate] is [[$gate getMaster] getName], not a nor2."
  }
  lappend shared {*}[lsort -unique [lmap input [signal_inputs $gate] { [$input getNet] getName }]]
}
set frame_bad_names {}
foreach name [lsort -unique $shared] {
  if { [llength [lsearch -all -exact $shared $name]] == [llength $kind_gates] } {
    lappend frame_bad_names $name
  }
}
if { [llength $frame_bad_names] != 1 } {
  utl::error FLW 1114 "The kind bit gates share [llength $frame_bad_names] inputs, not one."
}
set frame_bad [$block findNet [lindex $frame_bad_names 0]]
foreach gate $kind_gates bit { 0 1 2 } {
  foreach input [signal_inputs $gate] {
    set net [$input getNet]
    if { [$net getName] eq [$frame_bad getName] } {
      continue
    }
    set inverter [[driver_of $net] getInst]
    if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]]
         || [[[lindex [signal_inputs $inverter] 0] getNet] getName] ne [[lindex $opcode $bit] getName] } {
      utl::error FLW 1116 "Kind bit gate [plain_name $gate] does not read ~frame_opcode\[$bit\]."
    }
  }
}
utl::info FLW 1115 "Packet check found on net [$frame_bad getName]."

set opcode6 [add_gate opcode6 sg13g2_nor4_1 [list A [lindex $opcode 3] B [complement opcode2_n [lindex $opcode 2]] \
  C [complement opcode1_n [lindex $opcode 1]] D [lindex $opcode 0]]]
set check_zero [shared_gate check_zero sg13g2_nor4_* $check]
set length_check [add_gate length_check sg13g2_nand4_1 [list A [lindex $length 1] B [lindex $length 0] \
  C $check_zero D [complement length3_n [lindex $length 3]]]]
set hold_bad [add_gate hold_bad sg13g2_or2_1 [list A $length_check B [lindex $length 2]]]
set frame_bad_loads [loads_of $frame_bad]
set frame_bad_eco [add_gate frame_bad sg13g2_mux2_1 [list A0 $frame_bad A1 $hold_bad S $opcode6]]
foreach iterm $frame_bad_loads {
  attach $iterm $frame_bad_eco
}

# Clock leaves
# A new flip-flop hangs on the leaf of its neighbours with the fewest sinks,
# which must stay within the fanout limit.
proc spare_leaf { flops } {
  set best ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set sinks [llength [loads_of $net]]
    if { $sinks < $::max_fanout && ($best eq "" || $sinks < [llength [loads_of $best]]) } {
      set best $net
    }
  }
  if { $best eq "" } {
    utl::error FLW 1127 "Every leaf of [plain_name [lindex $flops 0]] and its neighbours is full."
  }
  return $best
}

# The same pin's net of the nearest neighbour with room for one more load
proc spare_net { pin flops point } {
  set best ""
  foreach flop $flops {
    set net [[$flop findITerm $pin] getNet]
    if { [llength [loads_of $net]] >= $::max_fanout } {
      continue
    }
    set gap [distance [center_of $flop] $point]
    if { $best eq "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 1117 "No $pin net near [microns $point] has room for one more load."
  }
  return $best
}

proc add_register { name kind master leaf reset } {
  set flop [add_instance $name$kind $master]
  attach [$flop findITerm CLK] $leaf
  attach [$flop findITerm RESET_B] $reset
  set q [odb::dbNet_create $::block $name]
  attach [$flop findITerm Q] $q
  utl::info FLW 1118 "$name on clock net [$leaf getName] and reset net [$reset getName]."
  return $flop
}

# hold_taps setting
# Loaded from payload bit 0 when a kind 6 command leaves the command FIFO,
# like the other settings of the host link
set read_data [lmap bit { 0 28 29 30 } { register_q "u_core.u_host.u_command_fifo.read_data\[$bit\]" }]
lassign $read_data field0 kind0 kind1 kind2
set command_valid [register_q u_core.u_host.u_command_fifo.read_valid]
set kind6_n [add_gate kind6_n sg13g2_nand3b_1 [list A_N $kind0 B $kind1 C $kind2]]
set hold_load [add_gate hold_load sg13g2_nor2b_1 [list A $kind6_n B_N $command_valid]]

set settings [registers u_core.u_host.cfg_*]
set setting_leaf [spare_leaf $settings]
set setting_clock [center_of [[driver_of $setting_leaf] getInst]]
set setting [add_register u_core.u_host.cfg_hold_taps {$_DFFE_PN0P_} [[[lindex $settings 0] getMaster] getName] \
  $setting_leaf [spare_net RESET_B $settings $setting_clock]]
set setting_q [[$setting findITerm Q] getNet]
attach [$setting findITerm D] [add_gate hold_next sg13g2_mux2_1 [list A0 $setting_q A1 $field0 S $hold_load]]

# record_hold
# Taken with the record's other settings on the gated record clock, so it
# holds for the whole record
set blank [register u_core.u_sequencer.record_blank]
set blank_q [[$blank findITerm Q] getNet]
set record_registers [registers u_core.u_sequencer.record_*]
set record_leaf [[$blank findITerm CLK] getNet]
if { [llength [loads_of $record_leaf]] >= $max_fanout } {
  utl::error FLW 1119 "The record_blank leaf [$record_leaf getName] is full."
}
set record_clock [center_of [[driver_of $record_leaf] getInst]]
set record_hold [add_register u_core.u_sequencer.record_hold {$_DFF_PN0_} [[$blank getMaster] getName] \
  $record_leaf [spare_net RESET_B $record_registers $record_clock]]
attach [$record_hold findITerm D] $setting_q
set hold_q [[$record_hold findITerm Q] getNet]

# Tap update gate
# The pin of update_at[1]'s input cone that reads record_blank now reads
# record_blank & ~record_hold.
proc cone_pin { iterm net depth } {
  set driver [driver_of [$iterm getNet]]
  if { $driver eq "" || $depth == 0 } {
    return ""
  }
  set inst [$driver getInst]
  if { [$inst findITerm CLK] != "NULL" } {
    return ""
  }
  foreach input [signal_inputs $inst] {
    if { [$input getNet] eq $net } {
      return $input
    }
  }
  foreach input [signal_inputs $inst] {
    set found [cone_pin $input $net [expr { $depth - 1 }]]
    if { $found ne "" } {
      return $found
    }
  }
  return ""
}
set update_d [[register u_core.u_sequencer.update_at\[1\]] findITerm D]
set blank_pin [cone_pin $update_d $blank_q 4]
if { $blank_pin eq "" } {
  utl::error FLW 1120 "record_blank does not reach update_at\[1\] within 4 cells."
}
attach $blank_pin [add_gate update sg13g2_nor2b_1 [list A $hold_q B_N $blank_q]]

# Scan
# Each new flip-flop goes into the chain just ahead of the nearest scan
# flip-flop whose chain neighbour before it is a flip-flop on core_clk's tree
# too, so no lockup latch is needed. The shift enable comes from the nearest
# scan flip-flop's enable net that has room.
proc clock_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    if { [string match PAD* [[$inst getMaster] getType]] } {
      return [list [$net getName] $inverted]
    }
    if { [$inst findITerm GCLK] != "NULL" } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 || [[$inst getMaster] isBlock] } {
      return [list [$inst getName] $inverted]
    }
    if { [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
      set inverted [expr { !$inverted }]
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 1121 "Clock tree of [$net getName] is deeper than 64 cells."
}

set core_clock_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if { $core_side != "NULL" } {
    set core_clock_net [[$core_side getNet] getName]
  }
}
set root_of [dict create]
proc on_core_tree { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { ![dict exists $::root_of [$net getName]] } {
    dict set ::root_of [$net getName] [clock_root $net]
  }
  return [expr { [dict get $::root_of [$net getName]] eq [list $::core_clock_net 0] }]
}

# The scan flip-flop that feeds a scan input, through buffers and delay cells
proc chain_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst findITerm SCD] != "NULL" } {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] } {
      return ""
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" && ![dict exists $new_names [$inst getName]] } {
    lappend scan_flops $inst
  }
}
proc stitch { flop point } {
  set best ""
  foreach next $::scan_flops {
    set gap [distance [center_of $next] $point]
    if { $best ne "" && $gap >= $best_gap } {
      continue
    }
    set source [chain_source [$next findITerm SCD]]
    if { $source ne "" && [on_core_tree $next] && [on_core_tree $source] } {
      set best $next
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 1122 "No chain position on core_clk's tree for [plain_name $flop]."
  }
  set source [chain_source [$best findITerm SCD]]
  attach [$flop findITerm SCD] [[$best findITerm SCD] getNet]
  attach [$best findITerm SCD] [[$flop findITerm Q] getNet]
  attach [$flop findITerm SCE] [spare_net SCE $::scan_flops [center_of $best]]
  utl::info FLW 1123 "[plain_name $flop] joins the chain between [plain_name $source] and [plain_name $best]."
}
stitch $setting $setting_clock
stitch $record_hold $record_clock

# Unused cells
# A cell whose output lost all its loads goes, and so on up its cone.
set removed_cells 0
set queue [lsort -unique $touched]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [llength [loads_of $net]] > 0 || [$net getBTerms] ne "" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" || [[$driver getInst] findITerm CLK] != "NULL" } {
    continue
  }
  set inst [$driver getInst]
  foreach input [signal_inputs $inst] {
    lappend queue [$input getNet]
    lappend touched [$input getNet]
  }
  utl::info FLW 1124 "Removed [plain_name $inst] ([[$inst getMaster] getName]), which drove nothing."
  odb::dbInst_destroy $inst
  set touched [lsearch -all -inline -not -exact $touched $net]
  odb::dbNet_destroy $net
  incr removed_cells
}

# Placement
# Each new cell goes to the middle of the existing cells that it reads or
# drives, leaving out clock, reset and scan pins. A flip-flop that meets only
# new cells there goes beside its leaf's clock buffer.
proc target_of { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]
         || [[$iterm getMTerm] getName] in { CLK RESET_B SCD SCE } } {
      continue
    }
    set others [expr { [$iterm isInputSignal] ? [list [driver_of $net]] : [loads_of $net] }]
    foreach other $others {
      if { $other ne "" && ![dict exists $::new_names [[$other getInst] getName]]
           && [[$other getMTerm] getName] ni { SCD SCE } } {
        lappend points [center_of [$other getInst]]
      }
    }
  }
  if { [llength $points] == 0 } {
    return [center_of [[driver_of [[$inst findITerm CLK] getNet]] getInst]]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

foreach inst $new_cells {
  set point [target_of $inst]
  $inst setLocation [expr { [lindex $point 0] - [[$inst getMaster] getWidth] / 2 }] \
    [expr { [lindex $point 1] - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  open_window $inst $point
}
place_new_cells $new_cells
global_connect
check_placement -verbose

# Every changed net must stay within the fanout limit.
set touched [lsort -unique $touched]
foreach net $touched {
  if { [llength [loads_of $net]] > $max_fanout } {
    utl::error FLW 1126 "[$net getName] drives [llength [loads_of $net]] pins, over the limit of $max_fanout."
  }
}

# Reroute
destroy_wires $touched
add_eco_nets $touched
global_route -end_incremental

# Figures of this step
set figures [open $::env(REPORTS_DIR)/taphold_edit.txt w]
puts $figures "cells_added\t[llength $new_cells]"
puts $figures "cells_removed\t$removed_cells"
puts $figures "fillers_removed\t$fillers_removed"
puts $figures "nets_touched\t[llength $touched]"
foreach inst $new_cells {
  puts $figures "cell\t[plain_name $inst]\t[[$inst getMaster] getName]\t[microns [center_of $inst]]"
}
close $figures
utl::info FLW 1125 "[llength $new_cells] cells added, $removed_cells removed, $fillers_removed fill and decap cells\
  removed, [llength $touched] nets to route."

orfs_write_db $::env(RESULTS_DIR)/6_1_hold_edit.odb
