# Hand-off views of the final layout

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

# A SPEF of another layout leaves drivers partly annotated, which only a
# warning reports, so that count fails the step.
proc check_annotation { spef } {
  sta::with_output_to_variable report { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $report -> missing]
       || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
    fail "no annotation report for [file tail $spef]"
  }
  puts "parasitics [file tail $spef]: $missing drivers without, $partial in part"
  if { $partial > 0 } {
    fail "[file tail $spef] does not match the layout ($partial drivers annotated in part)"
  }
}

set step $::env(HANDOFF_STEP)
set top tarawa_abc

# Abstract and netlist
if { $step eq "layout" } {
  need_files $::env(HANDOFF_DB) "database"
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

  # Fill, I/O fill, corners and bond pads carry no logic, so the netlist
  # leaves them out, as the flow's own netlist does. Supply pads stay.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master getType] in { CORE_SPACER PAD_SPACER COVER COVER_BUMP } } {
        lappend physical [$master getName]
      }
    }
  }
  puts "left out of the netlist: [lsort $physical]"
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  exit 0
}

# Timing view of one corner
# Only that corner's Liberty is loaded, since a session with several corners
# gives every view the slow clock-to-output. The SDC has no set_driving_cell,
# whose board buffer would otherwise be counted into every arc of the view.
if { $step eq "timing" } {
  set corner $::env(HANDOFF_CORNER)
  need_files $::env(HANDOFF_LIBS) "Liberty of corner $corner"
  need_files [list $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)] "input"
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_db $::env(HANDOFF_DB)
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  check_annotation $::env(HANDOFF_SPEF)
  write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_MODEL)
  exit 0
}

# Each view read back in a session of its own
if { $step eq "check" } {
  need_files $::env(HANDOFF_LEFS) "kit LEF"
  need_files $::env(HANDOFF_LIBS) "kit Liberty"
  set views [list $::env(HANDOFF_LEF) $::env(HANDOFF_NETLIST) {*}$::env(HANDOFF_SDCS) \
    {*}$::env(HANDOFF_SPEFS) {*}$::env(HANDOFF_MODELS)]
  need_files $views "hand-off view"

  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $top
  set port_names [lsort [lmap port [get_ports *] { get_name $port }]]
  set ports [llength $port_names]
  set instances [llength [get_cells *]]
  puts "netlist: $ports ports, $instances instances"
  if { $ports == 0 || $instances == 0 } {
    fail "the netlist links to an empty design"
  }

  foreach sdc $::env(HANDOFF_SDCS) {
    read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    puts "constraints [file tail $sdc]: clocks $clocks"
    if { "core_clk" ni $clocks } {
      fail "[file tail $sdc] defines no core_clk"
    }
  }

  foreach spef $::env(HANDOFF_SPEFS) {
    read_spef $spef
    check_annotation $spef
  }

  # The Liberty views come after the link, so that their cell of the
  # design's own name is not taken for the top.
  foreach model $::env(HANDOFF_MODELS) {
    read_liberty $model
    set library [file rootname [file tail $model]]
    if { [sta::find_liberty $library] eq "NULL" || [llength [get_lib_cells $library/$top]] != 1 } {
      fail "[file tail $model] has no library $library with a cell $top"
    }
    set pin_names [lsort [lmap pin [get_lib_pins $library/$top/*] { get_name $pin }]]
    puts "timing view [file tail $model]: library $library, [llength $pin_names] pins"
    if { $pin_names ne $port_names } {
      fail "the pins of [file tail $model] differ from the netlist's ports"
    }
  }

  read_lef $::env(HANDOFF_LEF)
  set master [[ord::get_db] findMaster $top]
  if { $master eq "NULL" } {
    fail "[file tail $::env(HANDOFF_LEF)] has no macro $top"
  }
  set pin_names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      lappend pin_names [$mterm getName]
    }
  }
  puts [format "abstract: %.1f x %.1f um, %d signal pins" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] [llength $pin_names]]
  if { [lsort $pin_names] ne $port_names } {
    fail "the signal pins of [file tail $::env(HANDOFF_LEF)] differ from the netlist's ports"
  }
  puts "PASS hand-off views read back"
  exit 0
}

fail "unknown step '$step'"
