# Picture of the final layout with the spare islands marked
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Each island is marked by a 70 um square on Metal2 round its flip-flop, with
# the wiring hidden, so that the markers stand out from the cells.
set block [ord::get_db_block]
set marker_layer [[ord::get_db_tech] findLayer Metal2]
set half [ord::microns_to_dbu 35]
foreach inst [$block getInsts] {
  if { ![string match spare_*_ff [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  odb::dbObstruction_create $block $marker_layer [expr { $x - $half }] [expr { $y - $half }] \
    [expr { $x + $half }] [expr { $y + $half }]
}

set options {}
foreach group { "Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Clock" "Instances/Physical/Fill cell" } {
  lappend options -display_option [list $group false]
}
save_image -width 1600 {*}$options $::env(FLOW_PICTURE)
