# Push error ECO: the design pins, the island and every new connection
#
# Sourced by the edit step and by the load check's test. It only reads the
# database and leaves the connections to make in ::connections, as
# instance, pin and net triples.

set report [open $::env(REPORTS_DIR)/push_error_plan.txt w]
proc note { text } {
  puts $::report $text
  utl::info FLW 2110 $text
}

# Cell functions
# The load enable of cfg_hold_taps is found by evaluating the cone in front
# of its D pin, so each kind of cell that may stand there needs its function.
proc cell_value { master values } {
  dict with values {}
  switch -glob $master {
    sg13g2_buf_* { return $A }
    sg13g2_inv_* { return [expr { !$A }] }
    sg13g2_and2_* { return [expr { $A && $B }] }
    sg13g2_or2_* { return [expr { $A || $B }] }
    sg13g2_nand2_* { return [expr { !($A && $B) }] }
    sg13g2_nand2b_* { return [expr { !(!$A_N && $B) }] }
    sg13g2_nor2_* { return [expr { !($A || $B) }] }
    sg13g2_nor2b_* { return [expr { !($A || !$B_N) }] }
    sg13g2_mux2_* { return [expr { $S ? $A1 : $A0 }] }
    sg13g2_a21oi_* { return [expr { !(($A1 && $A2) || $B1) }] }
    sg13g2_o21ai_* { return [expr { !(($A1 || $A2) && $B1) }] }
    sg13g2_a21o_* { return [expr { ($A1 && $A2) || $B1 }] }
    sg13g2_a22oi_* { return [expr { !(($A1 && $A2) || ($B1 && $B2)) }] }
    sg13g2_a221oi_* { return [expr { !(($A1 && $A2) || ($B1 && $B2) || $C1) }] }
    default { return "" }
  }
}

# Value of a net from the values of the cut nets, or "" where the cone
# reaches a net that is not cut
proc net_value { net cut { depth 6 } } {
  if { [dict exists $cut [$net getName]] } {
    return [dict get $cut [$net getName]]
  }
  set driver [driver_of $net]
  if { $driver eq "" || $depth == 0 } {
    return ""
  }
  set inst [$driver getInst]
  if { [$inst findITerm CLK] != "NULL" || [[$inst getMaster] isBlock] } {
    return ""
  }
  set values [dict create]
  foreach input [signal_inputs $inst] {
    set value [net_value [$input getNet] $cut [expr { $depth - 1 }]]
    if { $value eq "" } {
      return ""
    }
    dict set values [[$input getMTerm] getName] $value
  }
  return [cell_value [[$inst getMaster] getName] $values]
}

# Nets of the combinational cone in front of a net, to a depth in cells
proc cone_nets { net depth } {
  set nets [list $net]
  set driver [driver_of $net]
  if { $driver eq "" || $depth == 0 } {
    return $nets
  }
  set inst [$driver getInst]
  if { [$inst findITerm CLK] != "NULL" } {
    return $nets
  }
  foreach input [signal_inputs $inst] {
    lappend nets {*}[cone_nets [$input getNet] [expr { $depth - 1 }]]
  }
  return [lsort -unique $nets]
}

# The net through which a register loads new data: its D net is a function
# of that net, the register's own Q and the new data alone, and follows the
# data while the net is high (or low, where only the complement exists).
proc load_enable { flop data } {
  set d [[$flop findITerm D] getNet]
  set q [[$flop findITerm Q] getNet]
  foreach candidate [cone_nets $d 4] {
    set name [$candidate getName]
    if { $name in [list [$q getName] [$data getName] [$d getName]] } {
      continue
    }
    set polarity ""
    foreach enable { 0 1 } {
      foreach old { 0 1 } {
        foreach new { 0 1 } {
          set value [net_value $d [dict create $name $enable [$q getName] $old [$data getName] $new]]
          if { $value eq "" } {
            set polarity none
          } elseif { $value == $new && $value != $old } {
            lappend follows($name) $enable
          } elseif { $value == $old && $value != $new } {
            lappend keeps($name) $enable
          }
        }
      }
    }
    if { $polarity eq "none" || ![info exists follows($name)] || ![info exists keeps($name)] } {
      continue
    }
    set follows($name) [lsort -unique $follows($name)]
    set keeps($name) [lsort -unique $keeps($name)]
    if { [llength $follows($name)] == 1 && [llength $keeps($name)] == 1 } {
      return [list $candidate [lindex $follows($name) 0]]
    }
  }
  return ""
}

# Nets that carry the same signal as a net: itself and every branch behind
# buffers and pairs of inverters
proc branches { net { inverted 0 } } {
  set nets [expr { $inverted ? {} : [list $net] }]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set next $inverted
    } elseif { [string match sg13g2_inv_* $master] } {
      set next [expr { !$inverted }]
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend nets {*}[branches [$output getNet] $next]
      }
    }
  }
  return $nets
}

# The branch of a signal that takes a new load nearest to a pin, among those
# with room for it under the fanout limit
proc branch_for { signal iterm { candidates "" } } {
  set point [pin_point $iterm]
  set best ""
  set full {}
  if { $candidates eq "" } {
    set candidates [branches $signal]
  }
  foreach net $candidates {
    set loads [llength [loads_of $net]]
    if { $loads + 1 > $::max_fanout } {
      lappend full "[$net getName] ($loads loads)"
      continue
    }
    set gap [net_distance $net $point]
    if { $best eq "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 2111 "[pin_name $iterm] can take [$signal getName] from no branch with room under the fanout\
      limit of $::max_fanout: [join $full {, }]."
  }
  if { [llength $full] > 0 } {
    note "  [llength $full] branches of [$signal getName] are full: [join [lrange $full 0 2] {, }][expr {
      [llength $full] > 3 ? " and more" : "" }]"
  }
  note [format "  %-28s <- %s (%d loads before, %s um from the pin)" [pin_name $iterm] [$best getName] \
    [llength [loads_of $best]] [um $best_gap]]
  return $best
}

# Clock root of a register, through the tree's buffers and inverters and the
# test clock muxes' functional inputs. A clock gate on the way makes the
# register gated, which the change can't use.
proc ungated_root { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match PAD* [[$inst getMaster] getType]] } {
      return [$net getName]
    }
    if { [$inst findITerm GCLK] != "NULL" } {
      return gated
    }
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_mux2_* $master] && [string match *clock_mux* [$inst getName]] } {
      set net [[$inst findITerm A0] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

# Design pins
set error_flag [register u_core.u_sequencer.error_flag]
set error_d [$error_flag findITerm D]
set error_d_net [$error_d getNet]
set ignored_q [[register u_core.u_sequencer.ignored_event] findITerm Q]
set ignored [$ignored_q getNet]
set read_q [[register u_core.u_host.u_command_fifo.read_data\[1\]] findITerm Q]
set read_bit [$read_q getNet]
set hold_taps [register u_core.u_host.cfg_hold_taps]
set data_bit [register_q u_core.u_host.u_command_fifo.read_data\[0\]]
set found [load_enable $hold_taps $data_bit]
if { $found eq "" } {
  utl::error FLW 2112 "No load enable found in front of [plain_name $hold_taps]/D."
}
lassign $found enable enable_level
if { $enable_level == 0 } {
  # Only the hold level stands in the cone: an inverter behind it gives the
  # load enable itself.
  set inverted ""
  foreach iterm [loads_of $enable] {
    if { [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
      set inverted [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if { $inverted eq "" } {
    utl::error FLW 2113 "cfg_hold_taps loads while [$enable getName] is low, and no inverter gives its complement."
  }
  note "cfg_hold_taps holds while [$enable getName] is high; its complement [$inverted getName] is the load enable"
  set enable $inverted
}
set enable_driver [driver_of $enable]

note "design pins"
set design_pins [list $error_d $ignored_q $enable_driver $read_q]
foreach iterm $design_pins label { "error flag D" "ignored event Q" "load enable" "read data bit 1" } {
  note [format "  %-16s %-52s %s on net %s" $label [pin_name $iterm] [microns [pin_point $iterm]] \
    [[$iterm getNet] getName]]
}
note "  error flag D is driven by [pin_name [driver_of $error_d_net]] on net [$error_d_net getName]"
set x 0
set y 0
foreach iterm $design_pins {
  lassign [pin_point $iterm] px py
  incr x $px
  incr y $py
}
set centroid [list [expr { $x / 4 }] [expr { $y / 4 }]]
note "  centroid [microns $centroid]"

# Island
# Every island whose flip-flop is on the ungated core_clk root, by the
# distance of its cells' centre from the centroid
set core_clock_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if { $core_side != "NULL" } {
    set core_clock_net [[$core_side getNet] getName]
  }
}
set islands [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z]+[0-9]+)_([a-z]+)$} [$inst getName] -> island kind] } {
    dict set islands $island $kind $inst
  }
}
set candidates {}
dict for { island cells } $islands {
  set root [ungated_root [dict get $cells ff]]
  if { $root ne $core_clock_net } {
    continue
  }
  set x 0
  set y 0
  dict for { kind inst } $cells {
    lassign [center_of $inst] px py
    incr x $px
    incr y $py
  }
  set center [list [expr { $x / [dict size $cells] }] [expr { $y / [dict size $cells] }]]
  lappend candidates [list $island [distance $center $centroid] $center]
}
if { [llength $candidates] == 0 } {
  utl::error FLW 2114 "No spare flip-flop is on the ungated core_clk root."
}
set candidates [lsort -integer -index 1 $candidates]
note "islands on the ungated core_clk root ([llength $candidates] of [dict size $islands]), nearest first"
foreach candidate [lrange $candidates 0 4] {
  lassign $candidate island gap center
  note [format "  %-8s at %s, %s um from the centroid" $island [microns $center] [um $gap]]
}
set island [lindex $candidates 0 0]
set cells [dict get $islands $island]
foreach kind { ff mux aoi inv lo hi } {
  set $kind [dict get $cells $kind]
}
note "island $island chosen"
foreach iterm $design_pins label { "error flag D" "ignored event Q" "load enable" "read data bit 1" } {
  note [format "  %-16s %s um from the island" $label [um [distance [pin_point $iterm] [center_of $ff]]]]
}

# Core reset branch
# The error flag's reset net leads back through buffers and inverters to the
# core reset's root, and every net of that tree with the same polarity is a
# branch.
set net [[$error_flag findITerm RESET_B] getNet]
set inverted 0
for { set depth 0 } { $depth < 32 } { incr depth } {
  set driver [driver_of $net]
  if { $driver eq "" } {
    break
  }
  set master [[[$driver getInst] getMaster] getName]
  if { [string match sg13g2_inv_* $master] } {
    set inverted [expr { !$inverted }]
  } elseif { ![string match sg13g2_buf_* $master] } {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set reset_root $net
set reset_branches [branches $reset_root]
if { $inverted } {
  set reset_branches [branches $reset_root 1]
}
note "core reset root [$reset_root getName], driven by [pin_name [driver_of $reset_root]],\
  [llength $reset_branches] branches of the registers' polarity"
set hold_reset [[$hold_taps findITerm RESET_B] getNet]
if { [lsearch -exact [lmap branch $reset_branches { $branch getName }] [$hold_reset getName]] < 0 } {
  utl::error FLW 2115 "cfg_hold_taps's reset [$hold_reset getName] is not a branch of [$reset_root getName]."
}

# Connections and the load check
# Every net that gains a load is checked before the first edit.
note "connections"
set spare_q [[$ff findITerm Q] getNet]
set connections {}
proc connect_to { inst pin net } {
  lappend ::connections [list $inst $pin existing $net]
}
proc connect_new { inst pin name } {
  lappend ::connections [list $inst $pin new $name]
}
connect_to $mux S [branch_for $enable [$mux findITerm S]]
connect_to $mux A1 [branch_for $read_bit [$mux findITerm A1]]
connect_to $mux A0 $spare_q
connect_new $mux X push_error_next
connect_new $ff D push_error_next
connect_to $ff RESET_B [branch_for $reset_root [$ff findITerm RESET_B] $reset_branches]
connect_to $aoi A1 [branch_for $ignored [$aoi findITerm A1]]
connect_to $aoi A2 $spare_q
connect_to $aoi B1 $error_d_net
connect_new $aoi Y push_error_flag_n
connect_new $inv A push_error_flag_n
connect_new $inv Y push_error_flag_next
connect_new $error_flag D push_error_flag_next

# Loads that each existing net gains, and loses where a pin moves off it
set gains [dict create]
foreach connection $connections {
  lassign $connection inst pin kind net
  set iterm [$inst findITerm $pin]
  if { ![$iterm isInputSignal] } {
    continue
  }
  set old [$iterm getNet]
  if { $kind eq "existing" } {
    if { $old != "NULL" && [$old getName] eq [$net getName] } {
      continue
    }
    dict incr gains [$net getName]
  }
  if { $old != "NULL" } {
    dict incr gains [$old getName] -1
  }
}
note "load check against the fanout limit of $::max_fanout"
dict for { name gain } $gains {
  set loads [llength [loads_of [$block findNet $name]]]
  set after [expr { $loads + $gain }]
  note [format "  %-40s %d loads, %d after" $name $loads $after]
  if { $after > $::max_fanout } {
    utl::error FLW 2116 "$name would have $after loads, over the fanout limit of $::max_fanout."
  }
}
close $report
