# Worst setup paths of the bin macros' read and write at one corner, with the
# sign-off parasitics, the mode's derates and uncertainty, for the run record

source [file join [file dirname [info script]] load_layout.tcl]

set corner [env_or CHECK_CORNER slow]
set sdc [env_or CHECK_SDC ""]

load_timing $corner
load_parasitics $corner
load_mode $sdc

# Path groups: name, from, to
set groups {
  "single-port read, macro to read register" {*bins_*u_macro/A_CLK} {*bins_*read_data_q*/D}
  "64-bit write data, read register through the adders" {*bins_*read_data_q*/CLK} {*u_averager.bins_write_data*/D}
  "errors into the write data" {*u_averager.error_*/CLK} {*u_averager.bins_write_data*/D}
  "write data to the macro" {*u_averager.bins_write_data*/CLK} {*bins_*u_macro/A_DIN*}
  "port registers to the macro's address" {*u_averager.bins_address*/CLK} {*bins_*u_macro/A_ADDR*}
  "port registers to the macro's enables" {*u_averager.bins_*/CLK} {*bins_*u_macro/A_?EN}
  "read register to the readout" {*bins_*read_data_q*/CLK} {*u_core.bin_data*/D}
  "any register into the write data" {*/CLK} {*u_averager.bins_write_data*/D}
  "any register to the macro's inputs" {*/CLK} {*bins_*u_macro/A_ADDR* *bins_*u_macro/A_DIN* *bins_*u_macro/A_?EN}
}

set missing 0
foreach { name from to } $groups {
  set starts [get_pins -hierarchical $from -quiet]
  set ends [get_pins -hierarchical $to -quiet]
  if { [llength $starts] == 0 || [llength $ends] == 0 } {
    puts "FAIL $name: [llength $starts] startpoints and [llength $ends] endpoints match"
    incr missing
    continue
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "FAIL $name: no timed path"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "path %-52s slack %7.3f ns  %s -> %s" $name $slack $start $end]
  report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded -digits 3 -fields {fanout cap slew}
}

if { $missing } {
  check_fail "$missing of the path groups found no path"
}
puts "PASS bin paths at $corner"
