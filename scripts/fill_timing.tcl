# Timing of one mode and corner from a given SPEF, set up as sign-off times it

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

foreach name { FILL_LIBS FILL_LEFS FILL_DEF FILL_SPEF FILL_SDC FILL_REPORTS } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(FILL_LIBS) $::env(FILL_LEFS) $::env(FILL_DEF) $::env(FILL_SPEF) $::env(FILL_SDC)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
set reports $::env(FILL_REPORTS)
file mkdir $reports

# Views
foreach library $::env(FILL_LIBS) {
  read_liberty $library
}
foreach lef $::env(FILL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_DEF)

# Constraints and analysis settings
read_sdc $::env(FILL_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Parasitics last, in sign-off's order
read_spef $::env(FILL_SPEF)
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set_cmd_units -time ns -capacitance fF -resistance kohm

# Worst slack and every endpoint's slack
set out [open $reports/endpoints.tsv w]
foreach side { max min } {
  puts $out "worst\t$side\t[format %.6f [worst_slack -$side]]"
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [get_property $path slack]
    if { $slack eq "INF" } {
      continue
    }
    puts $out [join [list endpoint $side [format %.6f $slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]] \t]
  }
}
close $out

# Worst paths of each group, with their nets
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields { slew cap fanout net } \
  -digits 4 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields { slew cap fanout net } \
  -digits 4 > $reports/hold.rpt
puts "done [file tail $::env(FILL_SPEF)] [file tail $::env(FILL_SDC)]"
