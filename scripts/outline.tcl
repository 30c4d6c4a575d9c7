# Core outline from a layout of the frozen RTL at 52% utilization
# Writes the make include that flow/config.mk reads (OUTLINE_FILE).

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] layout_area.tcl]

# Specification, Floorplan
set target_pct 52.0
# The side is rounded up to this step. On a 2,000 um core a step of 10 um
# moves utilization by half a point, the whole of the check's window, so the
# step is 5 um.
set side_step 5

set block [load_layout]
lassign [layout_area $block] cell_area cell_count macro_area macro_count

# The rows cover the core only in whole sites and rows, and the core's
# corner snaps up to the site grid of the die, so the side is judged by the
# area that its rows will cover, as the utilization check reads it. The
# core's offset in the die is the ring's, which the layout's outline gives
# (CHECK_CORE_SIDE).
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set layout_side [env_or CHECK_CORE_SIDE ""]
if { $layout_side eq "" } {
  check_fail "no core side of the layout's outline given (CHECK_CORE_SIDE)"
}
set core_offset [expr { ([ord::dbu_to_microns [[$block getDieArea] dx]] - $layout_side) / 2.0 }]
proc grid_length { side pitch } {
  global core_offset
  set first [expr { ceil($core_offset / $pitch - 1e-6) }]
  set last [expr { floor(($core_offset + $side) / $pitch + 1e-6) }]
  return [expr { ($last - $first) * $pitch }]
}
proc row_area { side } {
  global site_width row_height
  return [expr { [grid_length $side $site_width] * [grid_length $side $row_height] }]
}

# The model must give the layout's own rows.
set core [$block getCoreArea]
if { abs([row_area $layout_side] - [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]) > 1.0 } {
  check_fail [format "the rows of a %s um core would cover %.0f um2, the layout's cover %.0f um2" $layout_side \
    [row_area $layout_side] [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]]
}

set exact_side [expr { sqrt(($cell_area + $macro_area) / ($target_pct / 100.0)) }]
set side [expr { int(ceil($exact_side / $side_step)) * $side_step }]
while { 100.0 * ($cell_area + $macro_area) / [row_area $side] > $target_pct } {
  incr side $side_step
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / [row_area $side] }]

set old_side [ord::dbu_to_microns [$core dx]]

puts [format "standard-cell area %.0f um2 in %d cells" $cell_area $cell_count]
puts [format "macro area %.0f um2 in %d macros" $macro_area $macro_count]
puts [format "core side %.1f um at %.1f%%, rounded up to %d um (%.2f%% of its rows); the layout's core was %.1f um" \
  $exact_side $target_pct $side $utilization $old_side]

set output [env_or OUTLINE_FILE ""]
if { $output eq "" } {
  check_fail "no output file given (OUTLINE_FILE)"
}
set handle [open $output w]
puts $handle "# Core outline at RTL freeze, written by scripts/outline.tcl (make outline)"
puts $handle [format "# from %s (%s): %.0f um2 of standard cells in %d cells, spare islands included," \
  [file tail [env_or CHECK_DEF ""]] [env_or OUTLINE_SOURCE "unnamed run"] $cell_area $cell_count]
puts $handle [format "# and %.0f um2 of SRAMs. %.0f%% gives a side of %.1f um, rounded up to %d um." \
  $macro_area $target_pct $exact_side $side]
puts $handle "CORE_SIDE ?= $side"
close $handle
puts "wrote $output"
