# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bins_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set template_master RM_IHPSG13_1P_512x32_c2_bm_bist

set halo $::env(MACRO_HALO)
set column_channel $::env(COLUMN_CHANNEL)
set averager_channel $::env(AVERAGER_CHANNEL)
set east_strip $::env(EAST_STRIP)
set north_strip $::env(NORTH_STRIP)

# Macros by master and wrapper name
proc find_macro { block master_name wrapper } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name
         && [regexp "(^|\\W)${wrapper}\\W+u_macro$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Expected one $master_name in $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

# The orientation that puts the signal pins on the given edge. Both macros
# carry all signal pins along one long edge, so R0 and MX cover both cases.
proc pin_edge_orient { master_name edge } {
  set master [[ord::get_db] findMaster $master_name]
  set height [$master getHeight]
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    set box [$mterm getBBox]
    lappend pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set low [expr { [tcl::mathfunc::max {*}$pin_y] < $height / 2 }]
  set high [expr { [tcl::mathfunc::min {*}$pin_y] > $height / 2 }]
  if { !$low && !$high } {
    utl::error FLW 912 "$master_name has signal pins on both long edges."
  }
  if { ($edge == "bottom") == $low } {
    return R0
  }
  return MX
}

# Lower-left corner on the site and row grid of the core
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc snap { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

proc place_on_grid { inst x y orient } {
  global core_x core_y site_width row_height
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [snap $x $core_x $site_width]] \
    [ord::microns_to_dbu [snap $y $core_y $row_height]]
  $inst setPlacementStatus FIRM
}

set bins_width [ord::dbu_to_microns [[[ord::get_db] findMaster $bins_master] getWidth]]
set bins_height [ord::dbu_to_microns [[[ord::get_db] findMaster $bins_master] getHeight]]
set template_width [ord::dbu_to_microns [[[ord::get_db] findMaster $template_master] getWidth]]
set template_height [ord::dbu_to_microns [[[ord::get_db] findMaster $template_master] getHeight]]

# Bins: two columns, four rows, in the north-east corner of the core
set lane_x(1) [expr { $core_right - $east_strip - $halo - $bins_width }]
set lane_x(0) [expr { $lane_x(1) - $column_channel - $bins_width }]

# Rows from north to south: channel B between its two halves, then the
# back-to-back gap, then channel A. Pin edges face the channel of their row pair.
set top [expr { $core_top - $north_strip - $halo }]
set bins_rows [list \
  b 0 [expr { $top - $bins_height }] bottom \
  b 1 [expr { $top - 2 * $bins_height - $averager_channel }] top \
  a 1 [expr { $top - 3 * $bins_height - $averager_channel - $halo }] bottom \
  a 0 [expr { $top - 4 * $bins_height - 2 * $averager_channel - $halo }] top]

foreach { channel half y pin_edge } $bins_rows {
  set orient [pin_edge_orient $bins_master $pin_edge]
  foreach lane { 0 1 } {
    set inst [find_macro $block $bins_master bins_${channel}${lane}_${half}]
    place_on_grid $inst $lane_x($lane) $y $orient
  }
  set row_y($channel$half) $y
}

# Templates: one pair at the west mouth of each averager channel, pin edges
# in line with the bins' pin edges, east halo next to the bins' west halo
set template_x [expr { $lane_x(0) - 2 * $halo - $template_width }]
foreach { channel north_half south_half } { b 0 1 a 1 0 } {
  set inst [find_macro $block $template_master tmpl_${channel}_${north_half}]
  place_on_grid $inst $template_x $row_y($channel$north_half) [pin_edge_orient $template_master bottom]
  set inst [find_macro $block $template_master tmpl_${channel}_${south_half}]
  set y [expr { $row_y($channel$south_half) + $bins_height - $template_height }]
  place_on_grid $inst $template_x $y [pin_edge_orient $template_master top]
}

# Keep-outs: the halo all round, except on the bins' short edges that face
# the column channel, which carry no pins and leave the channel to the trunk.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni [list $bins_master $template_master] } {
    continue
  }
  set box [$inst getBBox]
  set left [expr { [$box xMin] - $halo * $dbu }]
  set right [expr { [$box xMax] + $halo * $dbu }]
  if { $master == $bins_master } {
    if { [$box xMin] > [ord::microns_to_dbu $lane_x(0)] + $dbu } {
      set left [$box xMin]
    } else {
      set right [$box xMax]
    }
  }
  set blockage [odb::dbBlockage_create $block $left [expr { [$box yMin] - $halo * $dbu }] \
    $right [expr { [$box yMax] + $halo * $dbu }] $inst]
  utl::info FLW 913 "[$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}

# Legality
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 914 "Macro [$inst getName] lies outside the core."
  }
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    utl::error FLW 915 "Macro [$inst getName] was not placed by the floorplan."
  }
}
