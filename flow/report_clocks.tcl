# Clock and slack summaries for the stage logs

# Internal clock delay of each SRAM by corner, from the hold time of its data pins
set ::macro_clock_delay {
  slow { RM_IHPSG13_1P_1024x64_c2_bm_bist 1.05 RM_IHPSG13_1P_512x32_c2_bm_bist 0.91 }
  fast { RM_IHPSG13_1P_1024x64_c2_bm_bist 0.41 RM_IHPSG13_1P_512x32_c2_bm_bist 0.36 }
}

# Arrival of the active edge at a clock pin. Late arrivals stand for the slow
# corner and early ones for the fast corner. Registers on the falling edge
# come back empty: the pads rise and fall at different speeds, so their
# latency is not comparable with that of the rest of the tree.
proc clock_pin_latency { pin period side } {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  foreach arrival [list $rise $fall] {
    if { $arrival == "" || $arrival == "INF" || $arrival > 1e9 } {
      return ""
    }
  }
  # A pin that rises after it falls is clocked by the falling edge.
  if { $rise > $fall } {
    return ""
  }
  return $rise
}

# Insertion from the port and skew at every corner, over the registers of the
# rising edge. Clock gates are left out, and each SRAM pin counts with its
# internal delay added.
proc report_clock_arrivals { stage } {
  foreach corner { slow fast } side { max min } {
    foreach clock [get_clocks {core_clk adc_clk host_clk}] {
      set period [get_property $clock period]
      set flops {}
      set macros {}
      foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if { [string match *lgcp* $master] } {
          continue
        }
        if { [lsearch -exact [lmap other [get_property $pin clocks] { get_name $other }] [get_name $clock]] < 0 } {
          continue
        }
        set latency [clock_pin_latency $pin $period $side]
        if { $latency == "" } {
          continue
        }
        if { [dict exists $::macro_clock_delay $corner $master] } {
          lappend macros [list $latency [expr { $latency + [dict get $::macro_clock_delay $corner $master] }]]
        } else {
          lappend flops $latency
        }
      }
      if { [llength $flops] == 0 } {
        continue
      }
      set flops [lsort -real $flops]
      set effective $flops
      set line "$stage $corner [get_name $clock]: [llength $flops] registers at\
        [format %.3f [lindex $flops 0]] to [format %.3f [lindex $flops end]] ns"
      if { [llength $macros] > 0 } {
        set pins [lsort -real [lmap macro $macros { lindex $macro 0 }]]
        lappend effective {*}[lmap macro $macros { lindex $macro 1 }]
        append line ", [llength $macros] SRAM pins at [format %.3f [lindex $pins 0]] to\
          [format %.3f [lindex $pins end]] ns"
      }
      set effective [lsort -real $effective]
      set insertion [lindex [lsort -real [concat $flops [lmap macro $macros { lindex $macro 0 }]]] end]
      append line ", insertion [format %.3f $insertion] ns, skew\
        [format %.3f [expr { [lindex $effective end] - [lindex $effective 0] }]] ns"
      utl::info FLW 981 $line
    }
  }
}

# Worst and total slack by clock, corner and check, and the worst of all
# groups, which takes in the paths under set_max_delay
proc report_slack_table { stage } {
  foreach corner { slow fast } {
    foreach check { max min } {
      set worst [find_timing_paths -path_delay $check -corner $corner]
      if { [llength $worst] > 0 } {
        set path [lindex $worst 0]
        utl::info FLW 984 [format "%s %s %s, all groups: worst %.3f ns at %s" $stage $corner \
          [expr { $check == "max" ? "setup" : "hold" }] [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay $check -corner $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path $paths {
          set total [expr { $total + [get_property $path slack] }]
        }
        set worst [find_timing_paths -path_group $name -path_delay $check -corner $corner]
        if { [llength $worst] == 0 } {
          continue
        }
        utl::info FLW 982 [format "%s %s %s %s: worst %.3f ns, total %.3f ns over %d ends" \
          $stage $corner [expr { $check == "max" ? "setup" : "hold" }] $name \
          [get_property [lindex $worst 0] slack] $total [llength $paths]]
      }
    }
  }
}

# Hold buffers against the standard-cell area
proc report_hold_buffers { stage } {
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![string match CORE* [$master getType]] || [$master isFiller] } {
      continue
    }
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    set cell_area [expr { $cell_area + $area }]
    if { [string match hold* [$inst getName]] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold_count
    }
  }
  utl::info FLW 983 [format "%s: %d hold buffers, %.0f of %.0f um2 of cells (%.2f%%)" \
    $stage $hold_count $hold_area $cell_area [expr { 100.0 * $hold_area / $cell_area }]]
}

# Worst slack of each end, for the correlation with sign-off's timing
proc write_end_slacks { file_name } {
  set out [open $file_name w]
  puts $out "corner\tcheck\tslack\tend\tstart"
  foreach corner { slow fast } {
    foreach check { max min } {
      foreach path [find_timing_paths -path_delay $check -corner $corner \
                      -group_path_count 200000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        puts $out [format "%s\t%s\t%.4f\t%s\t%s" $corner $check [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [get_full_name $start]]
      }
    }
  }
  close $out
}
