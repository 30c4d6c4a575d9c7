# Push error ECO: figures of the change, from the steps' reports and the two DEFs

set reports $::env(PUSH_ERROR_REPORTS)

proc read_table { file_name } {
  set rows {}
  set in [open $file_name]
  while { [gets $in line] >= 0 } {
    lappend rows [split $line \t]
  }
  close $in
  return $rows
}

proc value { rows key { column 1 } } {
  foreach row $rows {
    if { [lindex $row 0] eq $key } {
      return [lindex $row $column]
    }
  }
  return ""
}

# Components and routed nets of a DEF
# Each statement runs to its semicolon. A net's wiring is kept as its text,
# so that a net counts as rerouted when any of its wires or vias differs.
proc read_def { file_name } {
  set cells [dict create]
  set nets [dict create]
  set in [open $file_name]
  set section ""
  set statement ""
  while { [gets $in line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS) } $line -> name] } {
      set section $name
      continue
    }
    if { [string match "END *" $line] } {
      set section ""
      continue
    }
    if { $section ni { COMPONENTS NETS } } {
      continue
    }
    append statement " " $line
    if { ![string match *\; $line] } {
      continue
    }
    if { $section eq "COMPONENTS" } {
      if { [regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $statement -> name master x y orient] } {
        dict set cells $name [list $master $x $y $orient]
      }
    } elseif { [regexp {^\s*-\s+(\S+)} $statement -> name] } {
      set wiring [string first "+ ROUTED" $statement]
      dict set nets $name [expr { $wiring < 0 ? "" : [string range $statement $wiring end] }]
    }
    set statement ""
  }
  close $in
  return [list $cells $nets]
}

proc filler { master } {
  return [expr { [string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master] }]
}

lassign [read_def $::env(PUSH_ERROR_START_DEF)] start_cells start_nets
lassign [read_def $::env(PUSH_ERROR_FINAL_DEF)] final_cells final_nets

foreach key { added removed resized moved } {
  set $key {}
}
# Fill and decap cells count by kind and place, since the new ones may take
# the names of the removed ones.
set fill_start [dict create]
set fill_final [dict create]
dict for { name placement } $final_cells {
  lassign $placement master x y orient
  if { [filler $master] } {
    dict incr fill_final $placement
    continue
  }
  if { ![dict exists $start_cells $name] } {
    lappend added "$name ($master)"
    continue
  }
  lassign [dict get $start_cells $name] start_master start_x start_y start_orient
  if { $master ne $start_master } {
    lappend resized "$name ($start_master to $master)"
  }
  if { $x != $start_x || $y != $start_y || $orient ne $start_orient } {
    lappend moved $name
  }
}
dict for { name placement } $start_cells {
  if { [filler [lindex $placement 0]] } {
    dict incr fill_start $placement
  } elseif { ![dict exists $final_cells $name] } {
    lappend removed $name
  }
}
set fill_removed 0
set fill_added 0
dict for { placement count } $fill_start {
  set left [expr { $count - ([dict exists $fill_final $placement] ? [dict get $fill_final $placement] : 0) }]
  incr fill_removed [expr { max($left, 0) }]
}
dict for { placement count } $fill_final {
  set extra [expr { $count - ([dict exists $fill_start $placement] ? [dict get $fill_start $placement] : 0) }]
  incr fill_added [expr { max($extra, 0) }]
}

set rerouted 0
set new_nets 0
dict for { name wiring } $final_nets {
  if { ![dict exists $start_nets $name] } {
    incr new_nets
  } elseif { [dict get $start_nets $name] ne $wiring } {
    incr rerouted
  }
}

set fill_moved [expr { max($fill_removed, $fill_added) }]

puts "Push error ECO on release 2.0's final layout (written by eco/push_error/layout/figures.tcl)"
puts ""
puts "Cells"
puts [format "  %-10s %5d  %s" added [llength $added] [join $added ", "]]
puts [format "  %-10s %5d  %s" removed [llength $removed] [join $removed ", "]]
puts [format "  %-10s %5d  %s" resized [llength $resized] [join $resized ", "]]
puts [format "  %-10s %5d  %s" moved [llength $moved] [join $moved ", "]]
puts [format "  %-10s %5d  %s" "fill moved" $fill_moved "fill and decap cells that differ in kind or place"]
puts ""
puts "Nets"
puts "  $rerouted nets rerouted and $new_nets new"
set changed {}
dict for { name wiring } $final_nets {
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne $wiring } {
    lappend changed $name
  }
}
puts "  [join $changed {, }]"
puts ""

puts "Timing on extracted wires, worst over the clocks (ns)"
puts [format "  %-6s %-11s %8s %8s  %s" mode check before after "end after"]
foreach mode { func shift } {
  set before [read_table $reports/push_error_before_$mode.txt]
  set after [read_table $reports/push_error_after_$mode.txt]
  foreach key { setup_slow hold_fast } {
    puts [format "  %-6s %-11s %8s %8s  %s" $mode $key [value $before $key] [value $after $key] [value $after $key 2]]
  }
}
puts ""

puts "New paths, worst slack (ns)"
puts [format "  %-6s %-34s %-16s %8s %8s  %s" mode register path before after "end after"]
foreach mode { func shift } {
  set before [read_table $reports/push_error_before_$mode.txt]
  set after [read_table $reports/push_error_after_$mode.txt]
  foreach row $after {
    lassign $row key register slack end
    if { [regexp {^(setup|hold)_(slow|fast)_(into|out_of)$} $key] } {
      set old ""
      foreach other $before {
        if { [lindex $other 0] eq $key && [lindex $other 1] eq $register } {
          set old [lindex $other 2]
        }
      }
      puts [format "  %-6s %-34s %-16s %8s %8s  %s" $mode $register $key $old $slack $end]
    }
  }
}
puts ""
puts "Changed cones, worst slack through any changed net (ns)"
foreach mode { func shift } {
  set after [read_table $reports/push_error_after_$mode.txt]
  foreach key { setup_slow_changed setup_fast_changed hold_slow_changed hold_fast_changed } {
    puts [format "  %-6s %-19s %8s  %s" $mode $key [value $after $key] [value $after $key 2]]
  }
}
puts ""
puts "Changed nets: loads, slow-corner slew at the driver (ns), wire length (um), driver"
foreach row [read_table $reports/push_error_after_func.txt] {
  if { [lindex $row 0] eq "net" } {
    puts [format "  %-28s %2s %8s %9s  %s" {*}[lrange $row 1 5]]
  }
}
puts ""

puts "Router DRC violations"
foreach report [lsort [glob -nocomplain $reports/*_drc.rpt $reports/*_check.rpt]] {
  set in [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  puts [format "  %-28s %d" [file tail $report] $count]
}
puts ""

puts "Run time (s)"
set total 0
foreach file_name [lsort [glob $reports/push_error_time_*.txt]] {
  lassign [lindex [read_table $file_name] 0] step seconds
  puts [format "  %-28s %5d" $step $seconds]
  incr total $seconds
}
puts [format "  %-28s %5d" total $total]
