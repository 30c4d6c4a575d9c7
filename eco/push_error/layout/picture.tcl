# Picture of the push error ECO's region of the final layout

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# The used spare cells, the error flag and every changed net highlighted, in
# the box round their pins with 20 um to spare. Highlights need the GUI, so
# this runs under openroad -gui.
set cells {}
set nets {}
set in [open $::env(SPARE_USED)]
while { [gets $in line] >= 0 } {
  if { [string match #* $line] } {
    continue
  }
  lassign [split $line \t] name pin net_name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 2151 "No cell $name in $::env(FLOW_DEF)."
  }
  lappend cells $inst
  if { $pin ni { CLK SCD SCE Q } && $net_name ne "-" } {
    lappend nets [$block findNet $net_name]
  }
}
close $in
set flag [[$block findNet push_error_flag_next] getITerms]
foreach iterm $flag {
  lappend cells [$iterm getInst]
}
set cells [lsort -unique $cells]
set nets [lsort -unique $nets]

set x0 ""
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if { $x0 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  gui::highlight_net [$net getName] 1
}
foreach inst $cells {
  gui::highlight_inst [$inst getName] 0
}
set margin [ord::microns_to_dbu 20.0]
set area [lmap value [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] \
  [expr { $y1 + $margin }]] { ord::dbu_to_microns $value }]

# Other wires, supply straps and the other cells hidden
foreach control { "Nets/*" "Instances/*" "Misc/Instances/Names" } {
  gui::set_display_controls $control visible false
}
save_image -area $area -width 800 $::env(FLOW_PICTURE)
