# Clock insertion and skew by macro group and by domain, at the slow corner

source [file join [file dirname [info script]] load_layout.tcl]

# Specification, Clock trees
set insertion_limit 3.5
set skew_limit 0.6
set note [env_or CHECK_CLOCK_NOTE ""]

set corner slow
load_timing $corner
load_parasitics $corner
load_mode [env_or CHECK_SDC ""]
# Insertion and skew are the tree's own delays, so the constraints' on-chip
# variation derates are taken off.
unset_timing_derate

# Internal clock delay of each SRAM, taken as the hold time of its data
# inputs at the sharpest edges in the slow Liberty
proc internal_clock_delay { master } {
  foreach library $::env(CHECK_LIBS_slow) {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if { ![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text] } {
      continue
    }
    set start [string first "bus(A_DIN)" $text]
    if { $start >= 0 } {
      set start [string first "hold_rising" $text $start]
    }
    if { $start < 0 || ![regexp -start $start {values\s*\(\s*"\s*([-0-9.eE]+)} $text -> delay] } {
      check_fail "no hold time of A_DIN in $library"
    }
    return $delay
  }
  check_fail "no slow Liberty holds $master"
}

# Latency of the rising edge at a clock pin. A pin behind an odd number of
# inverters gets its rising edge from the clock's falling edge, half a
# period later, and that half period is taken off. A pin that no clock
# reaches arrives at -INF and has no latency.
proc pin_latency { pin } {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6 } {
    return ""
  }
  if { $rise > $fall } {
    set clock [lindex [get_property $pin clocks] 0]
    set rise [expr { $rise - [get_property $clock period] / 2.0 }]
  }
  return $rise
}

# Clock pins by group, and by domain the spare flip-flops apart from the
# registers that they stand in for
set groups [dict create]
set domains [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  # Clock gates are part of the tree, not its ends. SRAM pins follow below.
  if { [string match *lgcp* $master] || [string match RM_IHPSG13* $master] } {
    continue
  }
  set clocks [get_property $pin clocks]
  set latency [pin_latency $pin]
  if { [llength $clocks] != 1 || $latency eq "" } {
    incr unclocked
    continue
  }
  dict lappend groups "[get_name $clocks] flops" [list [get_full_name $pin] $latency $latency]
  set kind [expr { [regexp {^spare_.*_ff$} [get_full_name [get_cells -of_objects $pin]]] ? "spares" : "registers" }]
  dict lappend domains [get_name $clocks] $kind $latency
}
set delays [dict create]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set master [get_property $macro ref_name]
  if { ![dict exists $delays $master] } {
    dict set delays $master [internal_clock_delay $master]
    puts [format "internal clock delay of %s %.3f ns" $master [dict get $delays $master]]
  }
  set group [expr { [string match *_512x32_* $master] ? "template SRAMs" : "bin SRAMs" }]
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if { ![regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]] } {
      continue
    }
    set latency [pin_latency $pin]
    if { $latency eq "" } {
      incr unclocked
      continue
    }
    dict lappend groups $group [list [get_full_name $pin] $latency [expr { $latency + [dict get $delays $master] }]]
  }
}
if { $unclocked > 0 } {
  check_fail "$unclocked register and SRAM clock pins have no single clock"
}
foreach group {"core_clk flops" "adc_clk flops" "host_clk flops" "template SRAMs" "bin SRAMs"} {
  if { ![dict exists $groups $group] } {
    check_fail "no clock pins in the group $group"
  }
}
dict set groups "core_clk with SRAMs" [concat [dict get $groups "core_clk flops"] \
  [dict get $groups "template SRAMs"] [dict get $groups "bin SRAMs"]]

# Figures
# Insertion is the pin's own arrival. Skew counts each SRAM pin with its
# internal delay added.
set lines {}
set misses {}
dict for { group pins } $groups {
  set by_latency [lsort -real -index 1 $pins]
  set by_effective [lsort -real -index 2 $pins]
  set insertion [lindex $by_latency end 1]
  set skew [expr { [lindex $by_effective end 2] - [lindex $by_effective 0 2] }]
  set line [format "%-20s %5d pins, insertion %.3f to %.3f ns, skew %.3f ns (early %s, late %s)" \
    $group [llength $pins] [lindex $by_latency 0 1] $insertion $skew \
    [lindex $by_effective 0 0] [lindex $by_effective end 0]]
  puts $line
  lappend lines $line
  if { $insertion > $insertion_limit } {
    lappend misses [format "%s: insertion %.3f ns over %.1f ns at %s" $group $insertion $insertion_limit \
      [lindex $by_latency end 0]]
  }
  if { $skew > $skew_limit } {
    lappend misses [format "%s: skew %.3f ns over %.1f ns" $group $skew $skew_limit]
  }
}

# Spare flip-flops by domain
# Each spare flip-flop must arrive inside the latency range of its domain's
# registers, so that a later metal change can use it in place of any of them.
set spare_lines {}
foreach clock { core_clk adc_clk host_clk } {
  set registers {}
  set spares {}
  if { [dict exists $domains $clock] } {
    foreach { kind latency } [dict get $domains $clock] {
      lappend [expr { $kind eq "spares" ? "spares" : "registers" }] $latency
    }
  }
  if { [llength $registers] == 0 || [llength $spares] == 0 } {
    check_fail "$clock: no registers or no spare flip-flops"
  }
  set registers [lsort -real $registers]
  set spares [lsort -real $spares]
  set low [lindex $registers 0]
  set high [lindex $registers end]
  set outside 0
  foreach latency $spares {
    incr outside [expr { $latency < $low || $latency > $high }]
  }
  set line [format "%-8s spares %3d at %.3f to %.3f ns, registers %5d at %.3f to %.3f ns, %d spares outside" \
    $clock [llength $spares] [lindex $spares 0] [lindex $spares end] [llength $registers] $low $high $outside]
  puts $line
  lappend spare_lines $line
  if { $outside > 0 } {
    lappend misses [format "%s: %d spare flip-flops outside the registers' latency range" $clock $outside]
  }
}

# Local skew by lane
# A path's local skew is its capture latency less its launch latency, so a
# negative figure is setup lost. An SRAM launches with its internal clock
# delay added, as in the skew above. These figures carry no limit.
proc launch_latency { pin } {
  set latency [pin_latency $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { $latency ne "" && [dict exists $::delays $master] } {
    set latency [expr { $latency + [dict get $::delays $master] }]
  }
  return $latency
}

proc clock_pin { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      return $pin
    }
  }
  return ""
}

proc local_skew_line { lane kind paths } {
  if { [llength $paths] == 0 } {
    check_fail "lane $lane: no $kind found"
  }
  set sorted [lsort -real -index 0 $paths]
  lassign [lindex $sorted 0] worst launch capture
  return [format "lane %d %-15s %5d paths, local skew worst %+.3f ns, spread %.3f ns (launch %s, capture %s)" \
    $lane $kind [llength $paths] $worst [expr { [lindex $sorted end 0] - $worst }] $launch $capture]
}

# C4 paths end at the weight registers of the LMS update.
set c4_paths [dict create]
for { set lane 0 } { $lane < 4 } { incr lane } {
  dict set c4_paths $lane {}
  foreach cell [get_cells [format {u_core.gen_lane[%d].u_lms.weights*} $lane]] {
    set capture_pin [clock_pin $cell]
    set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if { $capture_pin eq "" || [llength $data_pin] != 1 } {
      continue
    }
    set capture [pin_latency $capture_pin]
    foreach launch_pin [get_fanin -to $data_pin -startpoints_only -flat] {
      if { [get_property $launch_pin is_port] } {
        continue
      }
      set launch [launch_latency $launch_pin]
      if { $launch eq "" || $capture eq "" } {
        continue
      }
      dict lappend c4_paths $lane [list [expr { $capture - $launch }] [get_full_name $launch_pin] \
        [get_full_name $capture_pin]]
    }
  }
}

# SRAM read paths run from a macro's clock pin to the first registers that
# its read data reaches, found by fan-out so that a register added at the
# data pins takes their place.
set read_paths [dict create 0 {} 1 {} 2 {} 3 {}]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set launch_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
  set launch [launch_latency $launch_pin]
  set data_pins [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"]
  if { $launch eq "" || [llength $data_pins] == 0 } {
    continue
  }
  foreach end [get_fanout -from $data_pins -endpoints_only -flat] {
    if { [get_property $end is_port] } {
      continue
    }
    set cell [get_cells -of_objects $end]
    set capture_pin [clock_pin $cell]
    if { $capture_pin eq "" } {
      continue
    }
    # A register inside a lane names it. One at the macro's pins takes the
    # lanes of its wrapper: bins_<channel><lane> serves one lane of its
    # channel, tmpl_<channel>_<mode> both.
    set name [get_full_name $cell]
    if { [regexp {^u_core\.gen_lane\[([0-9]+)\]\.} $name -> lane] } {
      set lanes [list $lane]
    } elseif { [regexp {^u_core\.bins_([ab])([01])\.} $name -> channel lane] } {
      set lanes [list [expr { ($channel eq "b" ? 2 : 0) + $lane }]]
    } elseif { [regexp {^u_core\.tmpl_([ab])_[01]\.} $name -> channel] } {
      set lanes [expr { $channel eq "b" ? {2 3} : {0 1} }]
    } else {
      continue
    }
    set capture [pin_latency $capture_pin]
    if { $capture ne "" } {
      foreach lane $lanes {
        dict lappend read_paths $lane [list [expr { $capture - $launch }] [get_full_name $launch_pin] \
          [get_full_name $capture_pin]]
      }
    }
  }
}

set lane_lines {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  foreach { kind paths } [list "C4 paths" [dict get $c4_paths $lane] "SRAM read paths" [dict get $read_paths $lane]] {
    set line [local_skew_line $lane $kind $paths]
    puts $line
    lappend lane_lines $line
  }
}

# Gated groups
# Each clock gate heads a group: the register and SRAM clock pins that its
# output reaches through buffers and inverters. The lead is how much earlier
# the gate's own clock pin sees the edge than its registers, which the
# enable path gives up at the slow corner.
proc gated_sinks { pin } {
  set sinks {}
  set pending [list $pin]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending driver]
    set net [get_nets -of_objects $driver]
    if { [llength $net] == 0 } {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if { [get_property $load is_clock] || [string match RM_IHPSG13* $master] } {
        lappend sinks $load
      } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
        lappend pending [get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $sinks
}

set gate_lines {}
foreach gate [get_cells -filter "ref_name =~ *lgcp*"] {
  set clock_in [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set clock_out [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set gate_latency [pin_latency $clock_in]
  set latencies {}
  foreach sink [gated_sinks $clock_out] {
    set latency [pin_latency $sink]
    if { $latency ne "" } {
      lappend latencies $latency
    }
  }
  if { $gate_latency eq "" || [llength $latencies] == 0 } {
    check_fail "clock gate [get_full_name $gate] has no clock or no timed sinks"
  }
  set latencies [lsort -real $latencies]
  set line [format "%-45s %4d pins, gate %.3f ns, insertion %.3f to %.3f ns, skew %.3f ns, lead %.3f ns" \
    [get_full_name $gate] [llength $latencies] $gate_latency [lindex $latencies 0] [lindex $latencies end] \
    [expr { [lindex $latencies end] - [lindex $latencies 0] }] [expr { [lindex $latencies 0] - $gate_latency }]]
  lappend gate_lines $line
  if { [lindex $latencies end] > $insertion_limit } {
    lappend misses [format "gated group %s: insertion %.3f ns over %.1f ns" [get_full_name $gate] \
      [lindex $latencies end] $insertion_limit]
  }
}
puts "[llength $gate_lines] gated groups"
foreach line $gate_lines {
  puts $line
}

if { $note ne "" } {
  set handle [open $note w]
  puts $handle "Clock insertion and skew at the slow corner"
  puts $handle ""
  puts $handle "Layout [env_or CHECK_DEF {}], constraints [env_or CHECK_SDC {}], parasitics\
    [expr { [env_or CHECK_PARASITICS spef] eq "placement" ? "estimated from the placement" : [env_or CHECK_SPEF_slow {}] }]."
  puts $handle "Latencies are late arrivals from the clock pad, without the constraints' derates."
  puts $handle "SRAM pins count with their internal clock delay in the skew:"
  dict for { master delay } $delays {
    puts $handle [format "  %s %.3f ns" $master $delay]
  }
  puts $handle ""
  puts $handle [format "Limits: insertion %.1f ns to every flop and SRAM clock pin, skew %.1f ns." \
    $insertion_limit $skew_limit]
  puts $handle ""
  foreach line $lines {
    puts $handle $line
  }
  puts $handle ""
  puts $handle "Spare flip-flops against their domain's registers:"
  foreach line $spare_lines {
    puts $handle $line
  }
  puts $handle ""
  puts $handle "Local skew by lane, capture less launch latency (negative is setup lost), with no limit:"
  foreach line $lane_lines {
    puts $handle $line
  }
  puts $handle ""
  puts $handle "Gated groups, with the lead of each gate's clock pin over its first register:"
  foreach line $gate_lines {
    puts $handle $line
  }
  puts $handle ""
  if { [llength $misses] == 0 } {
    puts $handle "Every group is within both limits."
  }
  foreach miss $misses {
    puts $handle "Miss: $miss"
  }
  close $handle
  puts "clock note $note"
}

foreach miss $misses {
  puts "FAIL $miss"
}
if { [llength $misses] > 0 } {
  exit 1
}
puts "PASS clock insertion and skew"
