# Picture of the tap hold ECO's region of the final layout

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# The new cells and their nets highlighted, in the box round them with 20 um
# to spare. Highlights need the GUI, so this runs under openroad -gui.
set cells {}
foreach inst [$block getInsts] {
  set name [string map { \\ "" } [$inst getName]]
  if { [string match taphold_* $name] || [string match hold_taphold* $name]
       || [string match u_core.u_host.cfg_hold_taps\$* $name]
       || [string match u_core.u_sequencer.record_hold\$* $name] } {
    lappend cells $inst
  }
}
if { [llength $cells] == 0 } {
  utl::error FLW 1151 "No cell of the ECO in $::env(FLOW_DEF)."
}
set margin [ord::microns_to_dbu 20.0]
set box [[lindex $cells 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      gui::highlight_net [$net getName] 1
    }
  }
}
set area [lmap value [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] \
  [expr { $y1 + $margin }]] { ord::dbu_to_microns $value }]

# Other wires, supply straps and fill cells hidden
set options {}
foreach control { "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Tie off" "Nets/Power" "Nets/Ground" \
                    "Instances/Physical/Fill cell" } {
  lappend options -display_option [list $control false]
}
save_image -area $area -width 400 {*}$options $::env(FLOW_PICTURE)
