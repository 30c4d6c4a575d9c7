# Worst data arrival of each pipeline stage of the core at the slow corner
# Ideal clocks and the 5% late derate, as synthesis and placement see them

source [file join [file dirname [info script]] load_layout.tcl]

# Stages of the specification's table: name, startpoints, endpoints
set stages {
  "template read"    {*tmpl_*u_macro/A_DOUT*}             {*tmpl_*read_data_q*/D}
  "bin read"         {*bins_*u_macro/A_DOUT*}             {*bins_*read_data_q*/D}
  "T"                {}                                  {*u_canceller.own_current*/D}
  "C1"               {}                                  {*u_canceller.products*/D}
  "C2"               {}                                  {*u_canceller.residual*/D}
  "C3 error"         {}                                  {*u_canceller.error[*/D}
  "C3 error_c4"      {}                                  {*u_lms.error_c4*/D}
  "C3 baseline loop" {}                                  {*u_canceller.baseline*/D}
  "C4 from e"        {*u_lms.error_c4*/CLK}              {*u_lms.weights*/D}
  "C4 from mu"       {*u_lms.rounding_c4*/CLK}           {*u_lms.weights*/D}
  "C4 from t"        {*u_lms.booth_*/CLK}                {*u_lms.weights*/D}
  "C4 from w"        {*u_lms.weights*/CLK}               {*u_lms.weights*/D}
  "averager add"     {}                                  {*u_averager.bins_write_data*/D}
  "header counters"  {}                                  {*u_sequencer.count_*/D}
}

# A placed layout (CHECK_DEF) with wires estimated from the placement, or
# the synthesized netlist (STAGE_NETLIST) without wires
set netlist [env_or STAGE_NETLIST ""]
if { $netlist eq "" } {
  load_timing slow
  load_parasitics slow
} else {
  need_file $netlist "netlist"
  foreach library [env_or CHECK_LIBS_slow ""] {
    read_liberty $library
  }
  read_verilog $netlist
  link_design tarawa_abc
}
read_sdc [env_or CHECK_SDC ""]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

puts [format "%-18s %9s %9s  %s" stage "arrival" "slack" "worst path"]
set missing {}
foreach { name from to } $stages {
  set ends [get_pins -hierarchical $to -quiet]
  if { [llength $ends] == 0 } {
    lappend missing $name
    continue
  }
  if { $from eq "" } {
    set paths [find_timing_paths -to $ends -group_path_count 1 -path_delay max]
  } else {
    set starts [get_pins -hierarchical $from -quiet]
    if { [llength $starts] == 0 } {
      lappend missing $name
      continue
    }
    set paths [find_timing_paths -from $starts -to $ends -group_path_count 1 -path_delay max]
  }
  if { [llength $paths] == 0 } {
    lappend missing $name
    continue
  }
  set path [lindex $paths 0]
  set arrival [get_property $path arrival]
  set slack [get_property $path slack]
  puts [format "%-18s %9.3f %9.3f  %s -> %s" $name $arrival $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if { [llength $missing] > 0 } {
  check_fail "no paths found for: [join $missing {, }]"
}
puts "PASS stage delays"
