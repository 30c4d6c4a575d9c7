# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bins_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set template_master RM_IHPSG13_1P_512x32_c2_bm_bist

set halo $::env(MACRO_HALO)
set averager_channel $::env(AVERAGER_CHANNEL)
set east_strip $::env(EAST_STRIP)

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

# Bins: one column at the east side of the core
set bins_x [expr { $core_right - $east_strip - $halo - $bins_width }]

# Up the column: channel A's pair round its averager channel, the back-to-back
# gap of one halo, then channel B's pair. Lane 0 lies below its channel and
# lane 1 above, and each pin edge faces the channel. The north and south
# strips take equal shares of the height that the column and its outer halos
# leave.
set column_height [expr { 4 * $bins_height + 2 * $averager_channel + $halo }]
set strip [expr { ($core_top - $core_y - $column_height - 2 * $halo) / 2.0 }]
if { $strip < 0 } {
  utl::error FLW 916 "The bins column needs [expr { $column_height + 2 * $halo }] um of the core's [expr { $core_top - $core_y }] um."
}
set bottom [expr { $core_y + $strip + $halo }]
set bins_rows [list \
  a 0 $bottom top \
  a 1 [expr { $bottom + $bins_height + $averager_channel }] bottom \
  b 0 [expr { $bottom + 2 * $bins_height + $averager_channel + $halo }] top \
  b 1 [expr { $bottom + 3 * $bins_height + 2 * $averager_channel + $halo }] bottom]

foreach { channel lane y pin_edge } $bins_rows {
  set inst [find_macro $block $bins_master bins_${channel}${lane}]
  place_on_grid $inst $bins_x $y [pin_edge_orient $bins_master $pin_edge]
  set row_y($channel$lane) [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
}

# Templates: one pair at the west mouth of each averager channel, pin edges
# in line with the bins' pin edges, east halo next to the bins' west halo
set template_x [expr { $bins_x - 2 * $halo - $template_width }]
foreach { channel north_template south_template } { b 0 1 a 1 0 } {
  set inst [find_macro $block $template_master tmpl_${channel}_${north_template}]
  place_on_grid $inst $template_x $row_y(${channel}1) [pin_edge_orient $template_master bottom]
  set inst [find_macro $block $template_master tmpl_${channel}_${south_template}]
  set y [expr { $row_y(${channel}0) + $bins_height - $template_height }]
  place_on_grid $inst $template_x $y [pin_edge_orient $template_master top]
}

# Keep-outs: the halo all round every macro
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni [list $bins_master $template_master] } {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr { [$box xMin] - $halo * $dbu }] \
    [expr { [$box yMin] - $halo * $dbu }] [expr { [$box xMax] + $halo * $dbu }] \
    [expr { [$box yMax] + $halo * $dbu }] $inst]
  utl::info FLW 913 "[$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}
utl::info FLW 917 [format "West strip %.1f um, east strip %.1f um, north and south strips %.1f um." \
  [expr { $bins_x - $halo - $core_x }] [expr { $core_right - $bins_x - $bins_width - $halo }] $strip]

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
