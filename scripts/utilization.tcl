# Core utilization of the layout against the floorplan target

source [file join [file dirname [info script]] load_layout.tcl]

# The core was sized for 52% utilization at release 3.0's RTL freeze
# (specification, Floorplan), and release 3.1 keeps that die and core as a
# drop-in part. Its gated RTL needs fewer cells, so the utilization is
# reported and held only to the 52% that sized the core, and the outline is
# held to release 3.0's: a 3,220 um die and the 2,480 um core, which its rows
# fill to 2,479.68 by 2,475.90 um.
set high_pct 52.0
set core_um {2479.68 2475.90}
set die_um {3220.0 3220.0}

set block [load_layout]
foreach { name box sides } [list core [$block getCoreArea] $core_um die [$block getDieArea] $die_um] {
  set measured [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
  foreach length $measured side $sides {
    if { abs($length - $side) > 0.001 } {
      check_fail [format "the %s is %.2f by %.2f um, not release 3.0's %.2f by %.2f um" $name {*}$measured {*}$sides]
    }
  }
}
puts [format "core %.2f by %.2f um and die %.2f by %.2f um, as in release 3.0" {*}$core_um {*}$die_um]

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
puts [format "utilization %.2f%% against at most %.1f%%" $utilization $high_pct]

if { $utilization > $high_pct } {
  check_fail [format "utilization %.2f%% is over %.1f%%" $utilization $high_pct]
}
puts "PASS utilization"
