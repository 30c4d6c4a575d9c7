# Standard-cell and macro area of a layout, as the floorplan counts it
# Fill, decap, tap and antenna cells are left out, as in the specification's
# estimate. Spare islands count, since they are placed cells.

proc layout_area { block } {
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
  return [list $cell_area $cell_count $macro_area $macro_count]
}
