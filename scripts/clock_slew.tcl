# Slew at every pin of the clock networks against the constraints'
# clock-path limit, one mode and corner a run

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

# Clock networks, traced from each clock's sources through pads, buffers,
# muxes, gates and logic to the clock pins of registers, latches and SRAMs.
# The trace follows the netlist rather than the timer's case analysis, so a
# test-clock feed that a mode switches off at its mux is read in that mode too.
# The bond pads and the pad cells' outside pins belong to the board: their
# edges come from the board's driver that the constraints model and from the
# 10 pF board load, so they are listed and not judged.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set kind_of [dict create]
set limit_of_pin [dict create]
set pin_of [dict create]
set board_pins {}
set data_pins {}

proc visit { pin kind limit } {
  set name [get_full_name $pin]
  if { [dict exists $::kind_of $name] } {
    if { $limit ne "" && ([dict get $::limit_of_pin $name] eq "" || $limit < [dict get $::limit_of_pin $name]) } {
      dict set ::limit_of_pin $name $limit
    }
    return 0
  }
  dict set ::kind_of $name $kind
  dict set ::limit_of_pin $name $limit
  dict set ::pin_of $name $pin
  return 1
}

proc cell_kind { master } {
  if { [string match *lgcp* $master] } { return gate }
  if { [string match sg13g2_IOPad* $master] || [string match bondpad* $master] } { return pad }
  if { [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master] } { return buffer }
  if { [string match *mux* $master] } { return mux }
  return logic
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit [expr { [dict exists $limit_of $clock_name] ? [dict get $limit_of $clock_name] : "" }]
  set nets {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if { [llength $net] == 0 } {
      set net [get_nets -quiet -of_objects $source]
    }
    lappend nets {*}$net
  }
  set seen_nets [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set net_name [get_full_name $net]
    if { [dict exists $seen_nets $net_name] } {
      continue
    }
    dict set seen_nets $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set kind [cell_kind $master]
      if { [get_property $pin direction] eq "output" } {
        # The driver of the net: the pad's outside pin drives the board
        if { $kind eq "pad" && [get_property $pin lib_pin_name] eq "pad" } {
          lappend board_pins $pin
          continue
        }
        visit $pin $kind $limit
        continue
      }
      # A clock gate passes the clock from CLK to GCLK
      if { $kind eq "gate" } {
        if { [get_property $pin lib_pin_name] ne "CLK" } {
          lappend data_pins $pin
          continue
        }
      } elseif { [dict exists $sinks $pin_name] } {
        visit $pin sink $limit
        continue
      } elseif { [dict exists $registers [get_full_name $cell]] } {
        lappend data_pins $pin
        continue
      }
      if { $kind eq "pad" && [get_property $pin lib_pin_name] eq "pad" } {
        lappend board_pins $pin
      } else {
        visit $pin $kind $limit
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if { $kind eq "pad" && [get_property $output lib_pin_name] eq "pad" } {
          lappend board_pins $output
          continue
        }
        visit $output $kind $limit
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
}

set checked 0
set violations 0
set unlimited {}
set worst [dict create]
dict for { name kind } $kind_of {
  set limit [dict get $limit_of_pin $name]
  if { $limit eq "" } {
    lappend unlimited $name
    continue
  }
  set pin [dict get $pin_of $name]
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    check_fail "no slew at $name"
  }
  incr checked
  set group [expr { $kind eq "sink" ? "sink" : "inner" }]
  set slack [expr { $limit - $slew }]
  if { ![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0] } {
    dict set worst $kind [list $slack $name $slew $limit]
  }
  if { ![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0] } {
    dict set worst $group [list $slack $name $slew $limit]
  }
  if { $slack < 0 } {
    incr violations
    if { $violations <= 10 } {
      puts [format "over the limit: %s (%s) %.3f ns against %.3f" $name $kind $slew $limit]
    }
  }
}
if { $checked == 0 } {
  check_fail "no clock-network pin is under a clock-path limit"
}

set mode [file rootname [file tail $sdc]]
set counts [dict create]
dict for { name kind } $kind_of {
  dict incr counts $kind
}
foreach kind {pad buffer mux gate logic sink} {
  if { [dict exists $worst $kind] } {
    lassign [dict get $worst $kind] slack name slew limit
    puts [format "%s %s: %d %s pins, worst %s %.3f ns against %.3f" $mode $corner [dict get $counts $kind] $kind $name $slew $limit]
  }
}
foreach pin [lsort -unique $board_pins] {
  puts [format "%s %s: board side of %s, %.3f ns, not a tree pin" $mode $corner [get_full_name $pin] [get_property $pin slew_max]]
}
foreach pin [lsort -unique $data_pins] {
  puts [format "%s %s: clock into data pin %s, %.3f ns, not a tree pin" $mode $corner [get_full_name $pin] [get_property $pin slew_max]]
}
foreach group {inner sink} {
  if { [dict exists $worst $group] } {
    lassign [dict get $worst $group] slack name slew limit
    puts [format "%s %s: worst %s pin %s %.3f ns against %.3f" $mode $corner $group $name $slew $limit]
  }
}
puts [format "%s %s: %d clock-network pins, %d over" $mode $corner $checked $violations]

if { [dict size $sinks] > 0 } {
  set missed {}
  dict for { name one } $sinks {
    if { ![dict exists $kind_of $name] } {
      lappend missed $name
    }
  }
  if { [llength $missed] > 0 } {
    check_fail "[llength $missed] register clock pins are on no traced network, among them [join [lrange $missed 0 2] {, }]"
  }
}
if { [llength $unlimited] > 0 } {
  check_fail "[llength $unlimited] clock-network pins are on clocks that no clock-path limit names, among them [join [lrange $unlimited 0 2] {, }]"
}
if { $violations > 0 } {
  check_fail "$violations clock-network pins are over the clock-path slew limit in $mode at $corner"
}
puts "PASS clock-network slew $mode $corner"
