# Slew at every clock pin against the constraints' clock-path limit, one
# mode and corner a run

source [file join [file dirname [info script]] load_layout.tcl]

set corner [env_or CHECK_CORNER ""]
set sdc [env_or CHECK_SDC ""]
need_file $sdc "constraints"

# Clock-path limits as the constraints write them
set handle [open $sdc]
set text [string map {"\\\n" " "} [read $handle]]
close $handle
set limits {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if { [string match "set_max_transition *" $line] && [string first "-clock_path" $line] >= 0 } {
    if { ![regexp {\s([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)(?:\s|$)} $line -> value] } {
      check_fail "no value in '$line'"
    }
    set objects ""
    regexp {(\[.*\])} $line -> objects
    lappend limits [list $value $objects $line]
  }
}
if { [llength $limits] == 0 } {
  check_fail "[file tail $sdc] sets no clock-path slew limit (set_max_transition -clock_path)"
}

load_timing $corner
load_parasitics $corner
load_mode $sdc

# Limit of each clock, the tightest where several name it
set limit_of [dict create]
foreach limit $limits {
  lassign $limit value objects line
  if { $objects eq "" } {
    check_fail "no clocks named in '$line'"
  }
  set clocks [uplevel #0 [list subst $objects]]
  if { [llength $clocks] == 0 } {
    check_fail "'$line' names no clock"
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if { ![dict exists $limit_of $name] || $value < [dict get $limit_of $name] } {
      dict set limit_of $name $value
    }
  }
}
dict for { name value } $limit_of {
  puts [format "%s clock-path slew limit %.3f ns" $name $value]
}

# Clock pins of flops, latches, SRAMs and clock gates
set pins [all_registers -clock_pins]
foreach gate [get_cells -quiet -filter "ref_name =~ *lgcp*"] {
  lappend pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}

set checked 0
set worst_slack 1e9
set worst_pin ""
set violations 0
set unlimited 0
set unclocked {}
foreach pin $pins {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set limit ""
  foreach clock $clocks {
    set name [get_name $clock]
    if { [dict exists $limit_of $name] && ($limit eq "" || [dict get $limit_of $name] < $limit) } {
      set limit [dict get $limit_of $name]
    }
  }
  if { $limit eq "" } {
    incr unlimited
    continue
  }
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    check_fail "no slew at [get_full_name $pin]"
  }
  incr checked
  set slack [expr { $limit - $slew }]
  if { $slack < $worst_slack } {
    set worst_slack $slack
    set worst_pin [format "%s %.3f ns against %.3f" [get_full_name $pin] $slew $limit]
  }
  if { $slack < 0 } {
    incr violations
    if { $violations <= 10 } {
      puts [format "over the limit: %s %.3f ns against %.3f" [get_full_name $pin] $slew $limit]
    }
  }
}
if { $checked == 0 } {
  check_fail "no clock pin is under a clock-path limit"
}

set mode [file rootname [file tail $sdc]]
puts [format "%s %s: %d clock pins, %d with no clock, %d on clocks with no limit, worst %s, %d over" \
  $mode $corner $checked [llength $unclocked] $unlimited $worst_pin $violations]
if { [llength $unclocked] > 0 } {
  check_fail "[llength $unclocked] clock pins have no clock in $mode, among them [join [lrange $unclocked 0 2] {, }]"
}
if { $unlimited > 0 } {
  check_fail "$unlimited clock pins are on clocks that no clock-path limit names"
}
if { $violations > 0 } {
  check_fail "$violations clock pins are over the clock-path slew limit in $mode at $corner"
}
puts "PASS clock-pin slew $mode $corner"
