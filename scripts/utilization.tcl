# Core utilization of the layout against the floorplan target

source [file join [file dirname [info script]] load_layout.tcl]

# The core is sized for 52% utilization (specification, Floorplan)
set target_pct 52.0

set block [load_layout]

set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
if { $core_area <= 0 } {
  check_fail "the DEF has no core area"
}

# Cell and macro areas
# Fill, decap and tap cells are left out, as in the specification's estimate.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set type [$master getType]
  if { $type eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } elseif { [string match CORE* $type] } {
    if { [$master isFiller] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
         || [string match *decap* [$master getName]] || [string match *fill* [$master getName]] } {
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
if { $cell_count == 0 || $macro_count == 0 } {
  check_fail "found $cell_count standard cells and $macro_count macros in the core"
}

set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "core area %.0f um2" $core_area]
puts [format "standard-cell area %.0f um2 in %d cells" $cell_area $cell_count]
puts [format "macro area %.0f um2 in %d macros" $macro_area $macro_count]
puts [format "utilization %.2f%% against %.0f%% at most" $utilization $target_pct]

if { $utilization > $target_pct } {
  check_fail [format "utilization %.2f%% is over the %.0f%% target" $utilization $target_pct]
}
puts "PASS utilization"
