# Share of the standard-cell area taken by hold buffers

source [file join [file dirname [info script]] load_layout.tcl]

set limit_pct 8.0

# Names that the hold repairs give their cells, by stage: repair_timing calls
# its buffers hold<N> (clock trees, shift repair), and the routed padding of
# the ECO rounds calls its delay cells hold_eco, hold_eco_<N>. A hold repair
# can also turn a buffer of an earlier stage into a delay cell under its old
# name (fanout<N> in the shift repair), so every other delay cell counts too,
# except the clock trunk's balance cells.
set hold_groups [env_or CHECK_HOLD_GROUPS {
  repair {hold[0-9]*}
  routed_padding {hold_eco*}
}]
set delay_masters {sg13g2_dlygate*}
set clock_delay_pattern [env_or CHECK_CLOCK_DELAY_PATTERN {clock_delay_*}]

set block [load_layout]

set cell_area 0.0
set cell_count 0
set group_area [dict create]
set group_count [dict create]
set group_masters [dict create]
foreach group [concat [dict keys $hold_groups] resized] {
  dict set group_area $group 0.0
  dict set group_count $group 0
  dict set group_masters $group {}
}
set clock_delays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || [$master isFiller] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
       || [string match *decap* [$master getName]] || [string match *fill* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count

  set group ""
  dict for { name_group pattern } $hold_groups {
    if { [string match $pattern $name] } {
      set group $name_group
      break
    }
  }
  if { $group eq "" && [string match $delay_masters [$master getName]] } {
    if { [string match $clock_delay_pattern $name] } {
      incr clock_delays
      continue
    }
    set group resized
  }
  if { $group ne "" } {
    dict set group_area $group [expr { [dict get $group_area $group] + $area }]
    dict incr group_count $group
    if { [$master getName] ni [dict get $group_masters $group] } {
      dict lappend group_masters $group [$master getName]
    }
  }
}
if { $cell_count == 0 } {
  check_fail "the layout has no standard cells"
}

puts [format "standard-cell area %.0f um2 in %d cells" $cell_area $cell_count]
set hold_area 0.0
set hold_count 0
foreach group [concat [dict keys $hold_groups] resized] {
  set area [dict get $group_area $group]
  set count [dict get $group_count $group]
  set pattern [expr { $group eq "resized" ? "other delay cells" : [dict get $hold_groups $group] }]
  puts [format "%s (%s): %d cells, %.0f um2, %.2f%% (%s)" $group $pattern $count $area \
    [expr { 100.0 * $area / $cell_area }] [join [lsort [dict get $group_masters $group]] ", "]]
  set hold_area [expr { $hold_area + $area }]
  incr hold_count $count
}
puts "clock trunk delay cells, not counted: $clock_delays"

set share [expr { 100.0 * $hold_area / $cell_area }]
puts [format "hold buffers %d, %.0f um2" $hold_count $hold_area]
puts [format "hold buffer share %.2f%% against %.0f%%" $share $limit_pct]

if { $share >= $limit_pct } {
  check_fail [format "hold buffers take %.2f%% of the standard-cell area" $share]
}
puts "PASS hold buffer share"
