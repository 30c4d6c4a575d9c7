# Clock insertion and skew by macro group and domain, for one corner and mode

source [file join [file dirname [info script]] load_layout.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
load_timing $corner
load_parasitics $corner
load_mode $::env(HANDOFF_SDC)
# Insertion and skew are the tree's own delays, without the derates.
unset_timing_derate

# Internal clock delay of each SRAM, taken as the hold time of its data
# inputs at the sharpest edges in the corner's Liberty
proc internal_clock_delay { master } {
  foreach library $::env(CHECK_LIBS_$::corner) {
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
  check_fail "no Liberty of corner $::corner holds $master"
}

# Late arrival of the rising edge at a pin. A pin behind an odd number of
# inverters takes its rising edge from the clock's falling edge, half a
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

# Functional domain of every register clock pin. The functional run writes
# it, and the shift run, where every register is on core_clk, reads it.
set domains [dict create]
if { $mode ne "func" } {
  need_file [env_or HANDOFF_DOMAINS ""] "domains of the functional run"
  set handle [open $::env(HANDOFF_DOMAINS)]
  foreach line [split [read $handle] \n] {
    if { [llength $line] == 2 } {
      dict set domains {*}$line
    }
  }
  close $handle
}

# Clock pins by group
set groups [dict create]
set unclocked 0
set domain_lines {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match *lgcp* $master] || [string match RM_IHPSG13* $master] } {
    continue
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set latency [pin_latency $pin]
  if { [llength $clocks] != 1 || $latency eq "" } {
    incr unclocked
    continue
  }
  if { $mode eq "func" } {
    set domain [get_name $clocks]
    lappend domain_lines [list $name $domain]
  } elseif { [dict exists $domains $name] } {
    set domain [dict get $domains $name]
  } else {
    check_fail "$name has no functional domain"
  }
  dict lappend groups "$domain registers" [list $name $latency $latency]
}
set delays [dict create]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set master [get_property $macro ref_name]
  if { ![dict exists $delays $master] } {
    dict set delays $master [internal_clock_delay $master]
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
foreach group {"core_clk registers" "adc_clk registers" "host_clk registers" "template SRAMs" "bin SRAMs"} {
  if { ![dict exists $groups $group] } {
    check_fail "no clock pins in the group $group"
  }
}
dict set groups "core_clk registers and SRAMs" [concat [dict get $groups "core_clk registers"] \
  [dict get $groups "template SRAMs"] [dict get $groups "bin SRAMs"]]
if { $mode ne "func" } {
  set everything {}
  dict for { group pins } $groups {
    if { [string match *registers $group] || $group in { "template SRAMs" "bin SRAMs" } } {
      lappend everything {*}$pins
    }
  }
  dict set groups "every register and SRAM" [lsort -unique -index 0 $everything]
}

# Forwarded clock at its pin against the readout pins. Each host_clk edge
# reaches the rd_clk pin and, through the select of the output muxes, the
# rd_data and rd_valid pins, and the skew is taken over the late arrivals
# at all of them. Scan shift does not time the readout against rd_clk, so
# there only the rd_clk pin is given.
set forwarded {}
set rd_clk_pin [get_pins -of_objects [get_nets -of_objects [get_ports rd_clk]] -filter "direction == output"]
if { [llength $rd_clk_pin] != 1 } {
  check_fail "rd_clk is driven by [llength $rd_clk_pin] pins"
}
set source [expr { $mode eq "func" ? "host_clk" : "core_clk" }]
set period [get_property [get_clocks $source] period]
foreach edge { rise fall } {
  set late [get_property $rd_clk_pin arrival_max_$edge]
  if { ![string is double -strict $late] || $late > 1e6 } {
    check_fail "no $edge arrival at the rd_clk pin"
  }
  set offset [expr { $edge eq "rise" ? 0.0 : $period / 2.0 }]
  set pins [list [list rd_clk [expr { $late - $offset }]]]
  if { $mode eq "func" } {
    foreach port [get_ports {rd_data[*] rd_valid}] {
      set arrivals {}
      # The launching edge may be any of the clock's, so the arrival is
      # counted from the one before it.
      foreach end [find_timing_paths -${edge}_from [get_ports host_clk] -to $port -path_delay max \
                     -endpoint_path_count 100 -group_path_count 100] {
        lappend arrivals [expr { fmod([$end data_arrival_time] * 1e9 - $offset, $period) }]
      }
      if { [llength $arrivals] == 0 } {
        check_fail "no path from the $edge of host_clk to [get_full_name $port]"
      }
      lappend pins [list [get_full_name $port] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  lappend forwarded $edge $pins
}

# Figures
# Insertion is the pin's own arrival. Skew counts each SRAM pin with its
# internal delay added.
set handle [open $::env(HANDOFF_NOTE) w]
puts $handle [join {group pins insertion_min_ns insertion_max_ns skew_ns early_pin late_pin} \t]
dict for { group pins } $groups {
  set by_latency [lsort -real -index 1 $pins]
  set by_effective [lsort -real -index 2 $pins]
  set skew [expr { [lindex $by_effective end 2] - [lindex $by_effective 0 2] }]
  puts $handle [join [list $group [llength $pins] [format %.3f [lindex $by_latency 0 1]] \
    [format %.3f [lindex $by_latency end 1]] [format %.3f $skew] [lindex $by_effective 0 0] \
    [lindex $by_effective end 0]] \t]
  puts [format "%-30s %5d pins, insertion %.3f to %.3f ns, skew %.3f ns" $group [llength $pins] \
    [lindex $by_latency 0 1] [lindex $by_latency end 1] $skew]
}
foreach { edge pins } $forwarded {
  set by_latency [lsort -real -index 1 $pins]
  set clock [lindex $pins 0 1]
  set skew [expr { [lindex $by_latency end 1] - [lindex $by_latency 0 1] }]
  set group "rd_clk $edge"
  puts $handle [join [list $group [llength $pins] [format %.3f $clock] [format %.3f $clock] \
    [format %.3f $skew] [lindex $by_latency 0 0] [lindex $by_latency end 0]] \t]
  puts [format "%-30s %5d pins, insertion %.3f ns, skew %.3f ns" $group [llength $pins] $clock $skew]
}
dict for { master delay } $delays {
  puts $handle [join [list "internal $master" 0 [format %.3f $delay] [format %.3f $delay] 0 - -] \t]
}
close $handle

if { $mode eq "func" } {
  set handle [open [env_or HANDOFF_DOMAINS ""] w]
  puts $handle [join $domain_lines \n]
  close $handle
}
puts "clock note $corner $mode: $::env(HANDOFF_NOTE)"
