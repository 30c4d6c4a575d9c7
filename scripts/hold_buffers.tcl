# Share of the standard-cell area taken by hold buffers

source [file join [file dirname [info script]] load_layout.tcl]

set limit_pct 8.0
# Hold repair names every buffer it inserts hold<N>.
set hold_pattern [env_or CHECK_HOLD_PATTERN {hold[0-9]*}]

set block [load_layout]

set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || [$master isFiller] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
       || [string match *decap* [$master getName]] || [string match *fill* [$master getName]] } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  if { [string match $hold_pattern [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if { $cell_count == 0 } {
  check_fail "the layout has no standard cells"
}

set share [expr { 100.0 * $hold_area / $cell_area }]
puts [format "standard-cell area %.0f um2 in %d cells" $cell_area $cell_count]
puts [format "hold buffers %d, %.0f um2 (%s)" $hold_count $hold_area [join [lsort [dict keys $hold_masters]] ", "]]
puts [format "hold buffer share %.2f%% against %.0f%%" $share $limit_pct]

if { $share >= $limit_pct } {
  check_fail [format "hold buffers take %.2f%% of the standard-cell area" $share]
}
puts "PASS hold buffer share"
