# Core utilization of the layout against the floorplan target

source [file join [file dirname [info script]] load_layout.tcl]

# The core is sized for 52% utilization at RTL freeze (specification,
# Floorplan). A layout of the frozen RTL must stay within this band.
set low_pct 51.5
set high_pct 52.0

set block [load_layout]

set core [$block getCoreArea]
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
puts [format "utilization %.2f%% against %.1f%% to %.1f%%" $utilization $low_pct $high_pct]

if { $utilization < $low_pct || $utilization > $high_pct } {
  check_fail [format "utilization %.2f%% is outside %.1f%% to %.1f%%" $utilization $low_pct $high_pct]
}
puts "PASS utilization"
