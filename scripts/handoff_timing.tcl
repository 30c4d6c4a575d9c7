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
# period later.
proc write_slacks { path inputs outputs } {
  set handle [open $path w]
  puts $handle [join {port direction check clock period_ns edge slack_ns arrival_ns edge_ns clock_ns} \t]
  set rows 0
  foreach { direction patterns option } [list input $inputs -from output $outputs -to] {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach { side check } { max setup min hold } {
        set worst [dict create]
        foreach end [find_timing_paths $option $port -path_delay $side -endpoint_path_count 1000 \
                       -group_path_count 100000] {
          set clock [$end target_clk]
          if { $clock eq "NULL" } {
            continue
          }
          set edge [$end target_clk_edge]
          set key [list [get_name $clock] [ns [$clock period]] [expr { [$edge transition] eq "^" ? "rise" : "fall" }]]
          set slack [$end slack]
          if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
            dict set worst $key [list $slack [$end data_arrival_time] [$edge time] [$end target_clk_delay]]
          }
        }
        if { [dict size $worst] == 0 } {
          puts $handle [join [list $name $direction $check - - - none - - -] \t]
          continue
        }
        dict for { key values } $worst {
          lassign $values slack arrival time latency
          puts $handle [join [list $name $direction $check {*}$key [ns $slack] [ns $arrival] [ns $time] \
            [ns [expr { $time + $latency }]]] \t]
          incr rows
        }
      }
    }
  }
  close $handle
  puts "slacks: $rows rows in $path"
}

set step $::env(HANDOFF_STEP)
set inputs $::env(HANDOFF_INPUTS)
set outputs $::env(HANDOFF_OUTPUTS)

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
  write_slacks $::env(HANDOFF_SLACKS) $inputs $outputs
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
  write_slacks $::env(HANDOFF_SLACKS) $inputs $outputs
  exit 0
}

fail "unknown step '$step'"
