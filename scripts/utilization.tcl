# Core utilization of the layout against the floorplan target

source [file join [file dirname [info script]] load_layout.tcl]

# The core is sized for 52% utilization at the RTL freeze (specification,
# Floorplan). The core is the outline's, and the die stays inside the
# level's area goal.
set low_pct 51.5
set high_pct 52.0
set die_area_limit 7776300.0

set block [load_layout]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_area [expr { [ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] }]
puts [format "core %.2f by %.2f um, die %.2f by %.2f um, %.0f um2 against at most %.0f um2" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $die_area $die_area_limit]
if { $die_area > $die_area_limit } {
  check_fail [format "the die takes %.0f um2, over %.0f um2" $die_area $die_area_limit]
}
if { [$die dx] != [$die dy] } {
  check_fail "the die is not square"
}

# The rows fill the outline's core side. The core's corner snaps up to the
# site grid, so they can fall short of it by up to two sites or two rows.
set outline_side [env_or CHECK_CORE_SIDE ""]
if { $outline_side eq "" } {
  check_fail "no core side of the outline given (CHECK_CORE_SIDE)"
}
set row_site [[lindex [$block getRows] 0] getSite]
foreach length [list [$core dx] [$core dy]] step [list [$row_site getWidth] [$row_site getHeight]] {
  set short [expr { $outline_side - [ord::dbu_to_microns $length] }]
  if { $short < 0 || $short >= 2 * [ord::dbu_to_microns $step] } {
    check_fail [format "the core is %.2f by %.2f um, not the outline's %s um square" \
      [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $outline_side]
  }
}

set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
if { $core_area <= 0 } {
  check_fail "the DEF has no core area"
}

# Cell and macro areas
source [file join [file dirname [info script]] layout_area.tcl]
lassign [layout_area $block] cell_area cell_count macro_area macro_count

set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "core area %.0f um2" $core_area]
puts [format "standard-cell area %.0f um2 in %d cells" $cell_area $cell_count]
puts [format "macro area %.0f um2 in %d macros" $macro_area $macro_count]
puts [format "utilization %.2f%% against %.1f to %.1f%%" $utilization $low_pct $high_pct]

if { $utilization > $high_pct } {
  check_fail [format "utilization %.2f%% is over %.1f%%" $utilization $high_pct]
}
if { $utilization < $low_pct } {
  check_fail [format "utilization %.2f%% is under %.1f%%, so the core is larger than the outline needs" \
    $utilization $low_pct]
}
puts "PASS utilization"
