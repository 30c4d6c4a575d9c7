# Worst setup paths of one mode and corner, split into data delay and clock terms

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    fail "$name is not set"
  }
  return $default
}

set libraries [setting SETUP_SPLIT_LIBS]
set netlist [setting SETUP_SPLIT_NETLIST]
set spef [setting SETUP_SPLIT_SPEF]
set sdc [setting SETUP_SPLIT_SDC]
set report [setting SETUP_SPLIT_REPORT]
set output [setting SETUP_SPLIT_OUT]
foreach path [concat $libraries [list $netlist $spef $sdc $report]] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}

# Sign-off figure to match
set figure [setting SETUP_SPLIT_FIGURE setup_slack_func_slow_1p08V_125C_ns]
set handle [open $report]
set report_text [read $handle]
close $handle
if { ![regexp "\"$figure\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $report_text -> signoff_slack] } {
  fail "$report has no figure $figure"
}

# A constraints file other than the one sign-off read could still land near
# its worst slack, so its hash must be among the run's inputs.
set sdc_hash [lindex [exec sha256sum $sdc] 0]
if { [string first "\"$sdc_hash\"" $report_text] < 0 } {
  fail "[file tail $sdc] ($sdc_hash) is not among the inputs of $report"
}

# Design and parasitics
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design [setting SETUP_SPLIT_TOP tarawa_abc]

proc read_parasitics { spef } {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# Constraints as sign-off applies them
# The file is sourced from the project's root with the trees as built, on-chip
# variation, and recovery and clock-gating checks on. Sign-off reads the
# parasitics again after the constraints, and so do we.
set here [pwd]
cd [setting SETUP_SPLIT_ROOT]
source $sdc
cd $here
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0 } {
  fail "[file tail $spef] does not match [file tail $netlist]"
}

# Worst slack against sign-off's
set worst [sta::worst_slack_cmd max]
set difference [expr { abs($worst * 1e9 - $signoff_slack) }]
puts [format "worst setup slack %.6f ns, sign-off %.6f ns (%s in %s)" [expr { $worst * 1e9 }] $signoff_slack \
        $figure $report]
if { $difference > 0.001 } {
  fail [format "worst setup slack differs from sign-off's by %.1f ps" [expr { $difference * 1e3 }]]
}

# Paths
# The timer frees its path ends at its next search, so what the table needs
# is read from each end at once.
proc end_values { end } {
  set start [get_property $end startpoint]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  dict create start [get_full_name $start] end [get_full_name [get_property $end endpoint]] \
    start_is_port [$start is_top_level_port] transition [$end end_transition] \
    check [expr { [$end is_path_delay] ? "max_delay" : [$end check_role] }] \
    launch_clock [expr { $start_clock in {"" NULL} ? "-" : [get_name $start_clock] }] \
    capture_clock [expr { $end_clock in {"" NULL} ? "-" : [get_name $end_clock] }] \
    slack [expr { [$end slack] * 1e9 }] arrival [expr { [$end data_arrival_time] * 1e9 }] \
    required [expr { [$end data_required_time] * 1e9 }] setup [expr { [$end margin] * 1e9 }] \
    capture_latency [expr { [$end target_clk_delay] * 1e9 }]
}

# Worst endpoints, or the rows of an earlier run's table
set count [setting SETUP_SPLIT_PATHS 10]
set endpoint_table [setting SETUP_SPLIT_ENDPOINTS none]
set match [setting SETUP_SPLIT_MATCH endpoint]
set paths {}
if { $endpoint_table eq "none" } {
  foreach end [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                         -sort_by_slack] 0 [expr { $count - 1 }]] {
    lappend paths [end_values $end]
  }
  if { abs([dict get [lindex $paths 0] slack] - $worst * 1e9) > 1e-6 } {
    fail "the first path's slack is not the worst slack"
  }
} else {
  if { $match ni { endpoint path } } {
    fail "SETUP_SPLIT_MATCH is endpoint or path, not $match"
  }
  set handle [open $endpoint_table]
  set header [split [gets $handle] \t]
  set start_column [lsearch -exact $header startpoint]
  set end_column [lsearch -exact $header endpoint]
  if { $start_column < 0 || $end_column < 0 } {
    fail "$endpoint_table has no startpoint and endpoint columns"
  }
  while { [gets $handle line] >= 0 } {
    set row [split $line \t]
    set options {}
    foreach column [list $start_column $end_column] option { -through -to } {
      set name [lindex $row $column]
      set object [get_pins -quiet $name]
      if { $object eq "" } {
        set object [get_ports -quiet $name]
        if { $option eq "-through" } {
          set option -from
        }
      }
      if { $object eq "" } {
        fail "$name is not in [file tail $netlist]"
      }
      if { $option eq "-to" || $match eq "path" } {
        lappend options $option $object
      }
    }
    set found [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1 \
                 -sort_by_slack]
    if { [llength $found] == 0 } {
      fail "no setup path to [lindex $row $end_column]"
    }
    lappend paths [end_values [lindex $found 0]]
  }
  close $handle
}

# Times of one path, read back from the timer's report
# The launch clock ends at the pin before the startpoint. On the data side
# the delay shown at a cell's input is its wire's.
proc path_times { path } {
  set start [dict get $path start]
  set from [expr { [dict get $path start_is_port] ? "-from" : "-through" }]
  set to [expr { [dict get $path transition] eq "^" ? "-rise_to" : "-fall_to" }]
  sta::redirect_string_begin
  report_checks -path_delay max $from $start $to [dict get $path end] -format full_clock_expanded \
    -fields {input_pins} -digits 6
  set text [sta::redirect_string_end]

  set times [dict create launch_edge 0 capture_edge "" uncertainty 0 crpr 0 setup 0 slack ""]
  set pins { launch {} capture {} }
  set side launch
  foreach line [split $text \n] {
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(.*\)\s*$} $line -> delay time edge pin] } {
      set object [get_pins -quiet $pin]
      set direction [expr { $object eq "" ? "port" : [get_property $object direction] }]
      dict lappend pins $side [list $pin $delay $time $direction $edge]
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*?)\s*$} $line -> delay time label] } {
      if { [regexp {^clock \S+ \((rise|fall) edge\)$} $label] } {
        dict set times ${side}_edge $time
      } elseif { $label eq "max_delay" } {
        dict set times capture_edge $time
      } elseif { $label eq "clock uncertainty" } {
        dict set times uncertainty [expr { -$delay }]
      } elseif { $label eq "clock reconvergence pessimism" } {
        dict set times crpr $delay
      } elseif { $side eq "capture" && ![string match "clock *" $label] } {
        # Library setup or recovery time, output external delay, time borrowed
        dict set times setup [expr { [dict get $times setup] - $delay }]
      }
    } elseif { [regexp {data arrival time} $line] } {
      set side capture
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
      dict set times slack $slack
    }
  }

  set launch_pins [dict get $pins launch]
  set at [lsearch -index 0 -exact $launch_pins $start]
  if { $at < 0 || [dict get $times slack] eq "" || [dict get $times capture_edge] eq "" } {
    fail "cannot read the report of the path to [dict get $path end]"
  }
  if { abs([dict get $times slack] - [dict get $path slack]) > 2e-6 } {
    fail "the report of the path to [dict get $path end] gives another slack"
  }

  # A port starts at its clock edge, and its external delay counts as data delay.
  set clock_pins [lrange $launch_pins 0 [expr { $at - 1 }]]
  if { [dict get $path start_is_port] || $at == 0 } {
    dict set times launch_arrival [dict get $times launch_edge]
    set clock_pins {}
  } else {
    lassign [lindex $clock_pins end] name delay time direction edge
    dict set times launch_arrival $time
    set clock_pin [get_pins $name]
    set arrival [get_property $clock_pin [expr { $edge eq "^" ? "arrival_max_rise" : "arrival_max_fall" }]]
    # A bound that ignores clock latency starts from the clock pin at 0.
    if { [dict get $path check] ne "max_delay" && [llength [get_property $clock_pin clocks]] == 1
         && abs($arrival - $time) > 0.0005 } {
      fail "the report's launch clock arrival at $name is $time ns, the timer's $arrival ns"
    }
  }
  dict set times launch_levels [llength [lsearch -all -index 3 -exact $clock_pins output]]
  set capture_pins [dict get $pins capture]
  dict set times capture_levels [llength [lsearch -all -index 3 -exact $capture_pins output]]
  # A bound that ignores clock latency shows no capture clock.
  dict set times capture_latency ""
  if { [llength $capture_pins] > 0 } {
    dict set times capture_latency [expr { [lindex $capture_pins end 2] - [dict get $times capture_edge] }]
  }

  set wire 0.0
  set stages 0
  foreach pin [lrange $launch_pins [expr { $at + 1 }] end] {
    lassign $pin name delay time direction
    if { $direction eq "output" } {
      incr stages
    } else {
      set wire [expr { $wire + $delay }]
    }
  }
  dict set times wire $wire
  dict set times stages $stages
  return $times
}

# Figures to 0.1 ps, without a negative zero
proc decimal { value } {
  set text [format %.4f $value]
  if { $text eq "-0.0000" } {
    return 0.0000
  }
  return $text
}

# Table
set handle [open $output.part w]
puts $handle [join {rank startpoint endpoint check launch_clock capture_clock slack_ns cycle_ns data_delay_ns
  data_wire_ns data_stages launch_latency_ns capture_latency_ns skew_ns crpr_ns uncertainty_ns setup_ns
  launch_levels capture_levels} \t]
set rank 0
foreach path $paths {
  incr rank
  set times [path_times $path]
  dict with path {}
  set launch_edge [dict get $times launch_edge]
  set capture_edge [dict get $times capture_edge]
  set launch_latency [expr { [dict get $times launch_arrival] - $launch_edge }]
  set uncertainty [dict get $times uncertainty]
  set crpr [dict get $times crpr]
  if { [dict get $times capture_latency] eq "" } {
    set capture_latency 0
  } elseif { abs([dict get $times capture_latency] - $capture_latency) > 0.0005 } {
    fail [format "path %d: the report's capture latency %.4f ns differs from the timer's %.4f ns" \
            $rank [dict get $times capture_latency] $capture_latency]
  }

  # A latch that borrows no time is checked at its opening edge, so the
  # library setup time that the timer gives as the margin does not apply.
  if { $check ne "latch setup" && abs([dict get $times setup] - $setup) > 0.0005 } {
    fail [format "path %d: the report's margin %.4f ns differs from the timer's %.4f ns" \
            $rank [dict get $times setup] $setup]
  }
  set setup [dict get $times setup]

  # The terms must add up to the timer's required time to within 0.5 ps.
  set rebuilt [expr { $capture_edge + $capture_latency - $uncertainty + $crpr - $setup }]
  if { abs($rebuilt - $required) > 0.0005 } {
    fail [format "path %d: edge, latency, uncertainty, CRPR and setup give %.4f ns, the timer %.4f ns" \
            $rank $rebuilt $required]
  }

  puts $handle [join [list $rank $start $end $check $launch_clock $capture_clock [decimal $slack] \
    [decimal [expr { $capture_edge - $launch_edge }]] [decimal [expr { $arrival - $launch_edge - $launch_latency }]] \
    [decimal [dict get $times wire]] [dict get $times stages] [decimal $launch_latency] [decimal $capture_latency] \
    [decimal [expr { $capture_latency - $launch_latency }]] [decimal $crpr] [decimal $uncertainty] [decimal $setup] \
    [dict get $times launch_levels] [dict get $times capture_levels]] \t]
}
close $handle
file rename -force $output.part $output
puts "paths: $rank rows in $output"
