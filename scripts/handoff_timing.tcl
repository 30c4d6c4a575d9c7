# Slacks at the ports, from a hand-off timing view or from the flat layout

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

proc need_files { paths what } {
  if { [llength $paths] == 0 } {
    fail "no $what given"
  }
  foreach path $paths {
    if { ![file readable $path] || [file size $path] == 0 } {
      fail "$what '$path' is missing or empty"
    }
  }
}

proc ns { seconds } {
  format %.4f [expr { $seconds * 1e9 }]
}

# Every check that ends at an output port or starts at an input port, one
# row for each check and edge of the capturing clock: the slack, the data
# arrival, and the capturing edge with its arrival at the clock pin. The
# edge is given within the clock's period, and the arrivals may lie a
# period later. An end that a set_max_delay or set_min_delay bounds is
# given as a max_delay or min_delay row.
proc write_checks { handle name direction port } {
  set option [expr { $direction eq "input" ? "-from" : "-to" }]
  set rows 0
  foreach { side check } { max setup min hold } {
    set worst [dict create]
    foreach end [find_timing_paths $option $port -path_delay $side -endpoint_path_count 1000 \
                   -group_path_count 100000] {
      set clock [$end target_clk]
      if { [$end is_path_delay] } {
        set kind ${side}_delay
      } elseif { $clock ne "NULL" } {
        set kind $check
      } else {
        continue
      }
      if { $clock eq "NULL" } {
        set key [list $kind - - -]
        set times [list - -]
      } else {
        set edge [$end target_clk_edge]
        set transition [expr { [$edge transition] eq "^" ? "rise" : "fall" }]
        set key [list $kind [get_name $clock] [ns [$clock period]] $transition]
        set times [list [ns [$edge time]] [ns [expr { [$edge time] + [$end target_clk_delay] }]]]
      }
      set slack [$end slack]
      if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
        dict set worst $key [list $slack [$end data_arrival_time] $times]
      }
    }
    dict for { key values } $worst {
      lassign $values slack arrival times
      puts $handle [join [list $name $direction {*}$key [ns $slack] [ns $arrival] {*}$times] \t]
      incr rows
    }
  }
  return $rows
}

# The forwarded clock ends no check, because the timer takes the path to
# its pin as the source of its generated clock. The arrival of each edge of
# that clock at the pin is given instead, early and late, as a row with no
# slack.
proc write_arrivals { handle name pin } {
  set clock ""
  foreach candidate [all_clocks] {
    if { $name in [lmap source [$candidate sources] { get_full_name $source }] } {
      set clock $candidate
    }
  }
  if { $clock eq "" } {
    fail "no clock is defined on $name"
  }
  set rows 0
  foreach { side check } { max late min early } {
    foreach edge { rise fall } time [$clock waveform] {
      set arrival [get_property $pin arrival_${side}_$edge]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        fail "no $edge arrival at $name"
      }
      puts $handle [join [list $name output $check [get_name $clock] [ns [$clock period]] $edge - \
        [format %.4f $arrival] [ns $time] -] \t]
      incr rows
    }
  }
  return $rows
}

# Every port of the design. A port that no check starts or ends at gets one
# row that says why: a clock input, a constant (with its value), or
# untimed. For a view, an untimed port's row names the view's own arcs at
# it, as role:pin.
proc write_slacks { path model } {
  set handle [open $path w]
  puts $handle [join {port direction check clock period_ns edge slack_ns arrival_ns edge_ns clock_ns} \t]
  set rows 0
  set untimed 0
  foreach { direction ports } [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set clock_source [sta::is_clock_src $pin]
      if { $clock_source && $direction eq "output" } {
        incr rows [write_arrivals $handle $name $pin]
        continue
      }
      if { !$clock_source } {
        set found [write_checks $handle $name $direction $port]
        if { $found > 0 } {
          incr rows $found
          continue
        }
      }

      set value [sta::pin_sim_logic_value $pin]
      set detail -
      if { $clock_source } {
        set kind clock
      } elseif { $value in { 0 1 } } {
        set kind constant
        set detail $value
      } else {
        set kind untimed
        if { $model ne "" } {
          set model_pin [lindex [get_pins $model/$name] 0]
          set arcs {}
          foreach edge [concat [get_timing_edges -to $model_pin] [get_timing_edges -from $model_pin]] {
            set other [expr { [$edge to_pin] eq $model_pin ? [$edge from_pin] : [$edge to_pin] }]
            if { [$edge role] ne "wire" } {
              lappend arcs "[string map {{ } _} [$edge role]]:[get_property $other lib_pin_name]"
            }
          }
          if { [llength $arcs] > 0 } {
            set detail [join [lsort -unique $arcs] " "]
          }
        }
      }
      puts $handle [join [list $name $direction $kind $detail - - - - - -] \t]
      incr untimed
    }
  }
  close $handle
  puts "slacks: $rows rows and $untimed ports without a check in $path"
}

set step $::env(HANDOFF_STEP)

# A timing view on a board of the interface's budgets
# The board is a netlist of one instance of the view, with the view's ports
# as its own. The kit's cells of the same corner give the board driver.
if { $step eq "view" } {
  set view $::env(HANDOFF_VIEW)
  need_files [list $view $::env(HANDOFF_BUDGETS)] "input"
  need_files $::env(HANDOFF_KIT_LIBS) "kit Liberty"
  foreach library $::env(HANDOFF_KIT_LIBS) {
    read_liberty $library
  }
  read_liberty $view

  set handle [open $view]
  set text [read $handle]
  close $handle
  if { ![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library] } {
    fail "[file tail $view] names no library"
  }
  set cell [lindex [get_lib_cells -quiet $library/tarawa_abc] 0]
  if { $cell eq "" } {
    fail "[file tail $view] has no cell tarawa_abc"
  }

  # The view must be of the corner whose kit cells are loaded.
  set kit [lindex $::env(HANDOFF_KIT_LIBS) 0]
  set handle [open $kit]
  set kit_text [read $handle 20000]
  close $handle
  foreach attribute { nom_voltage nom_temperature } {
    if { ![regexp "$attribute\\s*:\\s*(\[-0-9.\]+)" $text -> value]
         || ![regexp "$attribute\\s*:\\s*(\[-0-9.\]+)" $kit_text -> kit_value] } {
      fail "no $attribute in [file tail $view] or [file tail $kit]"
    }
    if { abs($value - $kit_value) > 1e-6 } {
      fail "[file tail $view] has $attribute $value, the corner's cells $kit_value"
    }
  }

  set names {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if { $direction ni { input output } } {
      continue
    }
    set name [get_name $port]
    set range [expr { [$port is_bus] ? [string range [$port bus_name] [string length $name] end] : "" }]
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  set board [file join $::env(HANDOFF_WORK) board_[file rootname [file tail $view]].v]
  set handle [open $board w]
  puts $handle "module tarawa_abc_board ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  tarawa_abc chip ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $board
  link_design tarawa_abc_board

  read_sdc $::env(HANDOFF_BUDGETS)
  write_slacks $::env(HANDOFF_SLACKS) chip
  exit 0
}

# Flat timing of sign-off's layout, set up as sign-off's own session: the
# corner's Liberty, the database, its parasitics, the functional constraints
# read from the project's root, clocks propagated, and on-chip variation.
# The parasitics are read again after the constraints, since a net's reduced
# model is kept from the first read otherwise.
if { $step eq "flat" } {
  need_files $::env(HANDOFF_LIBS) "Liberty"
  need_files [list $::env(HANDOFF_FLAT_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] "input"
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_db $::env(HANDOFF_FLAT_DB)
  set spef $::env(HANDOFF_SPEF)
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(HANDOFF_ROOT)
  source $::env(HANDOFF_SDC)
  cd $here
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if { ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] || $partial > 0 } {
    fail "[file tail $spef] does not match the layout"
  }
  write_slacks $::env(HANDOFF_SLACKS) ""
  exit 0
}

fail "unknown step '$step'"
