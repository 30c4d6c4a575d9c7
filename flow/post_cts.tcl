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

# core_clk pad output behind one buffer
# The input pad's falling edge slows with its load. With the tree's root
# buffer and both test-clock feeds on it, it reached 0.233 ns at the slow
# corner against the 0.22 ns clock-path limit. The pad now drives one buffer
# beside those loads, and the buffer drives the net that they share, which
# keeps its name.
set load_x 0
set load_y 0
set loads 0
foreach iterm [$pad_net getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    incr load_x $x
    incr load_y $y
    incr loads
  }
}
set pad_buffer [odb::dbInst_create $block $buffer_master core_clk_pad_buffer]
set pad_output [odb::dbNet_create $block core_clk_pad_output]
$pad_output setSigType CLOCK
$pad_pin disconnect
$pad_pin connect $pad_output
[$pad_buffer findITerm A] connect $pad_output
[$pad_buffer findITerm X] connect $pad_net
$pad_buffer setLocation [expr { $load_x / $loads }] [expr { $load_y / $loads }]
$pad_buffer setPlacementStatus PLACED
global_connect
utl::info FLW 1042 "core_clk pad output drives core_clk_pad_buffer, which takes its $loads loads."

set_dont_touch [get_cells [concat $feed_cells core_clk_pad_buffer]]
set_dont_touch [get_nets [concat $feed_nets core_clk_pad_output]]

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

# Spare flip-flops on the built trees
# Each spare flip-flop joins an ungated net of its own tree, chosen so that
# it arrives in the middle of the latency range of that tree's registers,
# gated ones included, and no net passes the fanout limit of 8. Near a net
# that clocks registers it joins that net directly, elsewhere through
# buffers of its own from an earlier net. Where no net is late enough, up to
# two more buffers add delay. The choice starts from estimates of the buffer
# and wire delay, and a flip-flop that misses the target by more than the
# tolerance, or arrives outside the latency range of the tree's registers,
# is timed on the next best nets in turn.
set ::spare_fanout_limit 8
set ::spare_direct_reach 30.0
set ::spare_buffer_delay 0.15
set ::spare_wire_delay 0.0003
set ::spare_tolerance 0.03
set ::spare_buffer_pitch 400.0
set ::spare_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc rise_arrival { iterm } {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

proc pin_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc load_count { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc is_register_clock { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] != "NULL"
    && [$inst findITerm GCLK] == "NULL" && ![string match spare_* [$inst getName]] }]
}

proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Ungated nets of a tree in the sense of its root, down through its buffers
# and inverters. The nets kept by hand are left out.
proc ungated_tree_nets { root } {
  set nets {}
  set queue [list [list $root 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inverted
    if { !$inverted } {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_tree_cell $inst] } {
        continue
      }
      set inverter [string match sg13g2_inv_* [[$inst getMaster] getName]]
      set output [[$inst findITerm [expr { $inverter ? "Y" : "X" }]] getNet]
      if { $output != "NULL" && ![$output isDoNotTouch] } {
        lappend queue [list $output [expr { $inverted ^ $inverter }]]
      }
    }
  }
  return $nets
}

# Latencies of every register of a tree, behind its clock gates too, in the
# sense of its root
proc tree_register_latencies { root } {
  set latencies {}
  set queue [list [list $root 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] } {
        set inverter [string match sg13g2_inv_* [[$inst getMaster] getName]]
        set output [[$inst findITerm [expr { $inverter ? "Y" : "X" }]] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output [expr { $inverted ^ $inverter }]]
        }
      } elseif { [$inst findITerm GCLK] != "NULL" && [[$iterm getMTerm] getName] eq "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output $inverted]
        }
      } elseif { !$inverted && [is_register_clock $iterm] } {
        set latency [rise_arrival $iterm]
        if { $latency ne "" } {
          lappend latencies $latency
        }
      }
    }
  }
  return [lsort -real $latencies]
}

# Candidate nets of a tree with the latency at their loads and their pin
# places, and the latencies of the tree's ungated registers. Nets that clock
# SRAMs or gates are left out, since their latencies are set apart on purpose.
proc survey_tree { root_name } {
  set candidates {}
  set latencies {}
  foreach net [ungated_tree_nets [[ord::get_db_block] findNet $root_name]] {
    set arrival ""
    set places {}
    set clocks_registers 0
    set plain 1
    set driver_master ""
    foreach iterm [$net getITerms] {
      lappend places [pin_place $iterm]
      if { ![$iterm isInputSignal] } {
        set driver_master [[[$iterm getInst] getMaster] getName]
        continue
      }
      set latency [rise_arrival $iterm]
      if { $latency ne "" && ($arrival eq "" || $latency > $arrival) } {
        set arrival $latency
      }
      if { [is_register_clock $iterm] } {
        set clocks_registers 1
        if { $latency ne "" } {
          lappend latencies $latency
        }
      } elseif { ![is_tree_cell [$iterm getInst]] } {
        set plain 0
      }
    }
    if { $arrival ne "" && $plain } {
      lappend candidates [list $net $arrival $clocks_registers $places $driver_master]
    }
  }
  if { [llength $latencies] == 0 } {
    utl::error FLW 1010 "The tree of $root_name clocks no ungated register."
  }
  return [list $candidates [lsort -real $latencies]]
}

# Nets for a flip-flop at (x, y), best first: latency closest to the target,
# with a little weight on the added wire and buffers. Nets driven by the
# smallest buffer are the tree's delay padding, whose delay grows most with
# any added load, so they take no flip-flop.
proc rank_spare_nets { candidates x y target offset direct_reach direct_any } {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival clocks_registers places driver_master
    if { $driver_master eq "sg13g2_buf_1" || [load_count $net] >= $::spare_fanout_limit } {
      continue
    }
    set distance ""
    foreach place $places {
      lassign $place px py
      set length [ord::dbu_to_microns [expr { abs($px - $x) + abs($py - $y) }]]
      if { $distance eq "" || $length < $distance } {
        set distance $length
        set nearest $place
      }
    }
    set buffers [expr { max(1, int(ceil($distance / $::spare_buffer_pitch))) }]
    foreach stages [list 0 $buffers [expr { $buffers + 1 }] [expr { $buffers + 2 }]] {
      if { $stages == 0 && ((!$clocks_registers && !$direct_any) || $distance > $direct_reach) } {
        continue
      }
      set estimate [expr { $arrival + $::spare_wire_delay * $distance + $stages * $::spare_buffer_delay }]
      set cost [expr { abs($estimate + $offset - $target) + 0.0001 * $distance + 0.04 * $stages }]
      lappend ranked [list $cost $net $stages $estimate $distance $nearest]
    }
  }
  return [lsort -real -index 0 $ranked]
}

# The nearest point of a standard-cell row to (x, y), so that no buffer of a
# chain is put down on a macro or its halo, which have no rows
set ::row_boxes [lmap row [[ord::get_db_block] getRows] { $row getBBox }]
proc row_place { x y } {
  set best ""
  foreach box $::row_boxes {
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - 1) }]
    set row_y [$box yMin]
    set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

proc spare_buffers { flop_name } {
  regsub {^spare_(.*)_ff$} $flop_name {\1} island
  set buffers {}
  while { [set buffer [[ord::get_db_block] findInst clkbuf_spare_${island}_[llength $buffers]]] != "NULL" } {
    lappend buffers $buffer
  }
  return $buffers
}

# A flip-flop's own buffers, if any, go before it joins again. The first new
# buffer stands at the net's nearest pin and the others follow at most 400 um
# apart, along x and then along y to the flip-flop. The same wire on the tree
# net made every register below it late (0.35 ns for 650 um), and a single
# buffer passed the clock slew limit beyond about 500 um.
proc join_spare { flop net stages place } {
  set block [ord::get_db_block]
  set clock_pin [$flop findITerm CLK]
  foreach buffer [spare_buffers [$flop getName]] {
    set own_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own_net
  }
  if { [$clock_pin getNet] != "NULL" } {
    $clock_pin disconnect
  }
  regsub {^spare_(.*)_ff$} [$flop getName] {\1} island
  lassign $place start_x start_y
  lassign [$flop getLocation] end_x end_y
  set run_x [expr { $end_x - $start_x }]
  set run_y [expr { $end_y - $start_y }]
  set length [expr { abs($run_x) + abs($run_y) }]
  for { set index 0 } { $index < $stages } { incr index } {
    set along [expr { double($length) * $index / $stages }]
    if { $along <= abs($run_x) } {
      set x [expr { round($start_x + ($run_x < 0 ? -$along : $along)) }]
      set y $start_y
    } else {
      set x $end_x
      set y [expr { round($start_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))) }]
    }
    lassign [row_place $x $y] x y
    set buffer [odb::dbInst_create $block $::spare_buffer_master clkbuf_spare_${island}_$index]
    set own_net [odb::dbNet_create $block clknet_spare_${island}_$index]
    $own_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $own_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $own_net
  }
  $clock_pin connect $net
}

# The range counts the gated registers too, as the clock check does. Most
# registers of host_clk sit at the early end of its range, and on release
# 4.0's layouts a flip-flop aimed at the median of the ungated ones came out
# up to 38 ps before the earliest register once routed, where the placement's
# wire estimate had put it 40 ps inside.
set block [ord::get_db_block]
set ::spares [dict create]
set ::surveys [dict create]
set ::register_latencies [dict create]
foreach item $::spare_clock_roots {
  lassign $item flop_name root_name
  if { ![dict exists $::surveys $root_name] } {
    dict set ::surveys $root_name [survey_tree $root_name]
    dict set ::register_latencies $root_name [tree_register_latencies [$block findNet $root_name]]
  }
  set latencies [dict get $::register_latencies $root_name]
  dict set ::spares $flop_name [dict create root $root_name \
    target [expr { ([lindex $latencies 0] + [lindex $latencies end]) / 2.0 }] \
    low [lindex $latencies 0] high [lindex $latencies end]]
}

proc join_choice { flop_name choice } {
  lassign $choice cost net stages estimate distance place
  join_spare [[ord::get_db_block] findInst $flop_name] $net $stages $place
  dict set ::spares $flop_name [dict merge [dict get $::spares $flop_name] \
    [dict create net [$net getName] stages $stages estimate $estimate distance $distance choice $choice]]
}

# Distance from the target, one more nanosecond outside the registers' range,
# or infinity where the slew at the flip-flop passes 0.2 ns, under the
# constraints' clock-path limit of 0.22 ns
proc spare_miss { flop_name } {
  set clock_pin [sta::db_to_sta_pin [[[ord::get_db_block] findInst $flop_name] findITerm CLK]]
  set latency [get_property $clock_pin arrival_max_rise]
  if { ![string is double -strict $latency] || abs($latency) > 1e6 } {
    utl::error FLW 1015 "$flop_name has no clock after it joined [dict get $::spares $flop_name net]."
  }
  if { [get_property $clock_pin slew_max] >= 0.2 } {
    return Inf
  }
  set miss [expr { abs($latency - [dict get $::spares $flop_name target]) }]
  if { $latency < [dict get $::spares $flop_name low] || $latency > [dict get $::spares $flop_name high] } {
    set miss [expr { $miss + 1.0 }]
  }
  return $miss
}

proc spare_options { flop_name offset { direct_reach "" } { direct_any 0 } } {
  if { $direct_reach eq "" } {
    set direct_reach $::spare_direct_reach
  }
  set spare [dict get $::spares $flop_name]
  lassign [pin_place [[[ord::get_db_block] findInst $flop_name] findITerm CLK]] x y
  set candidates [lindex [dict get $::surveys [dict get $spare root]] 0]
  set options [rank_spare_nets $candidates $x $y [dict get $spare target] $offset $direct_reach $direct_any]
  if { [llength $options] == 0 } {
    utl::error FLW 1011 "No net of the tree of [dict get $spare root] can take $flop_name."
  }
  return $options
}

# First choice by the estimates
dict for { flop_name spare } $::spares {
  join_choice $flop_name [lindex [spare_options $flop_name 0.0] 0]
}
estimate_parasitics -placement

proc fix_spare_buffers { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_spare_* [$inst getName]] } {
      $inst setPlacementStatus FIRM
    }
  }
}

# Flip-flops off the target try the next best nets in turn, each one timed,
# with the first miss taken off the estimates. With legalize set, each try
# is legalized first and its buffers are fixed.
proc retry_spares { legalize } {
  set tried 0
  foreach flop_name [dict keys $::spares] {
    set miss [spare_miss $flop_name]
    if { $miss <= $::spare_tolerance } {
      continue
    }
    set clock_pin [[[ord::get_db_block] findInst $flop_name] findITerm CLK]
    set offset [expr { [rise_arrival $clock_pin] - [dict get $::spares $flop_name estimate] }]
    set best [list $miss [dict get $::spares $flop_name choice]]
    foreach choice [lrange [spare_options $flop_name $offset] 0 7] {
      join_choice $flop_name $choice
      if { $legalize } {
        detailed_placement
        fix_spare_buffers
      }
      estimate_parasitics -placement
      incr tried
      set miss [spare_miss $flop_name]
      if { $miss < [lindex $best 0] } {
        set best [list $miss $choice]
      }
    }
    join_choice $flop_name [lindex $best 1]
    if { $legalize } {
      detailed_placement
      fix_spare_buffers
    }
    estimate_parasitics -placement
  }
  return $tried
}
set tried [retry_spares 0]

# Size of the last buffer of a chain as the finest step for those still off
# the target. A single buffer keeps its size, because a larger one loads the
# tree net.
set sizes [lmap name { sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 } { [ord::get_db] findMaster $name }]
dict for { flop_name spare } $::spares {
  set miss [spare_miss $flop_name]
  if { [dict get $spare stages] < 2 || $miss <= $::spare_tolerance } {
    continue
  }
  set buffer [lindex [spare_buffers $flop_name] end]
  set best [list $miss [$buffer getMaster]]
  foreach master $sizes {
    $buffer swapMaster $master
    estimate_parasitics -placement
    set miss [spare_miss $flop_name]
    if { $miss < [lindex $best 0] } {
      set best [list $miss $master]
    }
  }
  $buffer swapMaster [lindex $best 1]
}

# A flip-flop still outside the range joins one of the four nearest nets of
# its tree directly, up to the buffer pitch away, where that brings it
# closer. On the 2,005 um core the ungated adc_clk registers spanned 67 ps,
# and a flip-flop 251 um from the nearest net came 74 ps late behind its own
# buffer and 19 ps early without it. The wire made that net's registers
# 45 ps later.
dict for { flop_name spare } $::spares {
  set miss [spare_miss $flop_name]
  if { $miss < 1.0 } {
    continue
  }
  set best [list $miss [dict get $::spares $flop_name choice]]
  set direct [lsearch -all -inline -index 2 -integer [spare_options $flop_name 0.0 $::spare_buffer_pitch 1] 0]
  foreach choice [lrange [lsort -real -index 4 $direct] 0 3] {
    join_choice $flop_name $choice
    estimate_parasitics -placement
    incr tried
    set miss [spare_miss $flop_name]
    if { $miss < [lindex $best 0] } {
      set best [list $miss $choice]
    }
  }
  join_choice $flop_name [lindex $best 1]
  estimate_parasitics -placement
}

# The buffers are legalized and fixed now, because the timing repair moved
# some by over 300 um (off the supply rails that sag most). Legalization can
# move a buffer as far where the chain crosses a macro and its halo, so those
# that then miss the target try again, legalized at each try.
detailed_placement
fix_spare_buffers
estimate_parasitics -placement
incr tried [retry_spares 1]

set buffer_count 0
dict for { flop_name spare } $::spares {
  set stages [dict get $spare stages]
  incr buffer_count $stages
  set clock_pin [[$block findInst $flop_name] findITerm CLK]
  set slew [get_property [sta::db_to_sta_pin $clock_pin] slew_max]
  dict set ::spares $flop_name latency [rise_arrival $clock_pin]
  utl::info FLW 1012 [format "%s joins %s %.0f um away (own buffers %d): %.3f ns against %.3f ns, slew %.3f ns" \
    $flop_name [dict get $spare net] [dict get $spare distance] $stages [dict get $::spares $flop_name latency] \
    [dict get $spare target] $slew]
}
dict for { root_name before } $::register_latencies {
  set after [tree_register_latencies [$block findNet $root_name]]
  set joined {}
  dict for { flop_name spare } $::spares {
    if { [dict get $spare root] eq $root_name } {
      lappend joined [dict get $spare latency]
    }
  }
  set joined [lsort -real $joined]
  set outside 0
  foreach latency $joined {
    incr outside [expr { $latency < [lindex $before 0] || $latency > [lindex $before end] }]
  }
  utl::info FLW 1013 [format "Tree of %s: %d spare flip-flops at %.3f to %.3f ns, registers at %.3f to %.3f ns\
    (%.3f to %.3f ns before), %d spare flip-flops outside that range." $root_name [llength $joined] [lindex $joined 0] \
    [lindex $joined end] [lindex $after 0] [lindex $after end] [lindex $before 0] [lindex $before end] $outside]
}
utl::info FLW 1014 "[dict size $::spares] spare flip-flops joined the trees with $buffer_count buffers of\
  their own, $tried joins tried and timed."
if { $buffer_count > 0 } {
  set_dont_touch [get_cells clkbuf_spare_*]
  set_dont_touch [get_nets clknet_spare_*]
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
