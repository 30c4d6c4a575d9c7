# Pad straps on the north and south edges
# The grid generator joins the pad cells' supply rails to the core ring with
# TopMetal2 straps, which on the west and east edges land on the ring's
# TopMetal1 side by a via. On the north and south edges the ring itself is
# TopMetal2, so the generator drops those straps, and the pads there reached
# the ring only through the pad rails and the corners: two VDD and two VSS
# pads carried almost no current. Each pad cell of those edges gets a VDD
# strap on TopMetal2 from its TopMetal1 vdd rail to the VDD ring, and a VSS
# strap on TopMetal1 from its vss rail to the VSS ring, clear of the core
# straps that cross the ring.
#
# The VDD pad cell joins its own vdd rail to a TopMetal2 piece of its vdd pin
# with TopVia2 cuts at a 2 um pitch, which its abstract does not show. There
# the strap lands on that piece and adds no cut, since cuts of the strap's
# array beside or over the cell's own break the cut width and spacing rules
# (TV2.a, TV2.b). In every other pad cell the rail has no TopMetal2 over it,
# and the strap's cut array joins the two.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set metal_top1 [$tech findLayer TopMetal1]
set metal_top2 [$tech findLayer TopMetal2]
set cut_layer [$tech findLayer TopVia2]
set strap_width [ord::microns_to_dbu 20.0]
set strap_clearance [ord::microns_to_dbu 3.0]
# The rails start 140 um into the pad cell. Cell TopMetal2 obstructions reach
# 132.5 um, and 156.5 um in the VDD pad, whose own TopMetal2 vdd piece starts
# at 141.5 um, so the VDD strap starts there.
set vdd_strap_start [ord::microns_to_dbu 141.5]

# A pad cell's shape in die coordinates, for the orientations of these edges
proc pad_box { inst rect } {
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr { $x + [$rect xMin] }] [expr { $y + [$rect yMin] }] \
                      [expr { $x + [$rect xMax] }] [expr { $y + [$rect yMax] }]] }
    MX { return [list [expr { $x + [$rect xMin] }] [expr { $y + $height - [$rect yMax] }] \
                      [expr { $x + [$rect xMax] }] [expr { $y + $height - [$rect yMin] }]] }
    default { utl::error FLW 930 "[$inst getName] has orientation [$inst getOrient] on a north or south edge." }
  }
}

# The full-width rail of a supply pin on TopMetal1
proc pad_rail { inst pin_name layer } {
  set rail {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape getTechLayer] != $layer } {
        continue
      }
      set box [pad_box $inst $shape]
      if { [lindex $box 2] - [lindex $box 0] == [[$inst getMaster] getWidth] } {
        set rail $box
      }
    }
  }
  if { $rail == {} } {
    utl::error FLW 931 "[$inst getName] has no full-width $pin_name rail on [$layer getName]."
  }
  return $rail
}

# The TopMetal2 shapes of a pad pin, in die coordinates
proc pad_pin_shapes { inst pin_name layer } {
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape getTechLayer] == $layer } {
        lappend boxes [pad_box $inst $shape]
      }
    }
  }
  return $boxes
}

# Ring shapes of a net along an edge, and every TopMetal1 shape of the grid
proc ring_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] == $layer && [$sbox getWireShapeType] == "RING"
           && [$sbox getDX] > [$sbox getDY] } {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc top1_shapes { block layer } {
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getBlockVia]
          if { $via == "NULL" } {
            set via [$sbox getTechVia]
          }
          if { [$via getBottomLayer] != $layer && [$via getTopLayer] != $layer } {
            continue
          }
        } elseif { [$sbox getTechLayer] != $layer } {
          continue
        }
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# A TopMetal1 to TopMetal2 cut array over a rectangle, as the grid generator
# draws them: 0.9 um cuts at 1.96 um pitch, at least 0.5 um inside both metals
proc cut_array { block swire cut_layer bottom top box } {
  lassign $box x0 y0 x1 y1
  set cut 900
  set pitch 1960
  set enclosure 500
  set columns [expr { ($x1 - $x0 - 2 * $enclosure + $pitch - $cut) / $pitch }]
  set rows [expr { ($y1 - $y0 - 2 * $enclosure + $pitch - $cut) / $pitch }]
  if { $columns < 1 || $rows < 1 } {
    utl::error FLW 932 "No TopVia2 fits in ($x0 $y0) ($x1 $y1)."
  }
  set x_enclosure [expr { ($x1 - $x0 - $columns * $cut - ($columns - 1) * ($pitch - $cut)) / 2 }]
  set y_enclosure [expr { ($y1 - $y0 - $rows * $cut - ($rows - 1) * ($pitch - $cut)) / 2 }]
  set name pad_strap_via_[expr { $x1 - $x0 }]_[expr { $y1 - $y0 }]_${rows}_${columns}
  set via [$block findVia $name]
  if { $via == "NULL" } {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $bottom
    $params setCutLayer $cut_layer
    $params setTopLayer $top
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr { $pitch - $cut }]
    $params setYCutSpacing [expr { $pitch - $cut }]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] STRIPE
}

# The widest free stretch of x in [low, high] beside the given shapes
proc free_stretch { low high shapes y0 y1 clearance } {
  set taken {}
  foreach box $shapes {
    lassign $box bx0 by0 bx1 by1
    if { $by1 <= $y0 || $by0 >= $y1 || $bx1 + $clearance <= $low || $bx0 - $clearance >= $high } {
      continue
    }
    lappend taken [list [expr { $bx0 - $clearance }] [expr { $bx1 + $clearance }]]
  }
  set best {}
  set start $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span t0 t1
    if { $t0 > $start && ($best == {} || $t0 - $start > [lindex $best 1] - [lindex $best 0]) } {
      set best [list $start [expr { min($t0, $high) }]]
    }
    set start [expr { max($start, $t1) }]
  }
  if { $high > $start && ($best == {} || $high - $start > [lindex $best 1] - [lindex $best 0]) } {
    set best [list $start $high]
  }
  return $best
}

set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set vdd_rings [ring_boxes $vdd_net $metal_top2]
set vss_rings [ring_boxes $vss_net $metal_top2]
set top1_taken [top1_shapes $block $metal_top1]
set vdd_wire [odb::dbSWire_create $vdd_net ROUTED]
set vss_wire [odb::dbSWire_create $vss_net ROUTED]

set pads 0
set own_joins 0
set skipped {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] <= [$core yMin] } {
    set inward 1
  } elseif { [$box yMin] >= [$core yMax] } {
    set inward -1
  } else {
    continue
  }

  # The ring shapes beside this pad, nearest the pad first
  set pad_x0 [$box xMin]
  set pad_x1 [$box xMax]
  set rings {}
  foreach { net_name boxes } [list VDD $vdd_rings VSS $vss_rings] {
    set found {}
    foreach ring $boxes {
      lassign $ring rx0 ry0 rx1 ry1
      if { $rx0 >= $pad_x1 - $strap_clearance || $rx1 <= $pad_x0 + $strap_clearance } {
        continue
      }
      if { $inward == 1 && $ry0 > [$box yMax] } {
        set distance [expr { $ry0 - [$box yMax] }]
      } elseif { $inward == -1 && $ry1 < [$box yMin] } {
        set distance [expr { [$box yMin] - $ry1 }]
      } else {
        continue
      }
      if { $found == {} || $distance < $found_distance } {
        set found $ring
        set found_distance $distance
      }
    }
    if { $found == {} } {
      utl::error FLW 933 "No $net_name ring runs beside [$inst getName]."
    }
    dict set rings $net_name $found
  }
  lassign [dict get $rings VDD] vdd_ring_x0 vdd_ring_y0 vdd_ring_x1 vdd_ring_y1
  lassign [dict get $rings VSS] vss_ring_x0 vss_ring_y0 vss_ring_x1 vss_ring_y1

  # VDD on TopMetal2, from the vdd rail to the far edge of the VDD ring
  lassign [pad_rail $inst vdd $metal_top1] - rail_y0 - rail_y1
  set low [expr { max($pad_x0, $vdd_ring_x0) + $strap_clearance }]
  set high [expr { min($pad_x1, $vdd_ring_x1) - $strap_clearance }]
  set width [expr { min($strap_width, $high - $low) }]
  set x0 [expr { ($low + $high - $width) / 2 }]
  set x1 [expr { $x0 + $width }]
  if { $inward == 1 } {
    set start [expr { [lindex [$inst getLocation] 1] + $vdd_strap_start }]
    set strap [list $x0 $start $x1 $vdd_ring_y1]
    set overlap [list $x0 $start $x1 $rail_y1]
  } else {
    set start [expr { [lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] - $vdd_strap_start }]
    set strap [list $x0 $vdd_ring_y0 $x1 $start]
    set overlap [list $x0 $rail_y0 $x1 $start]
  }
  odb::dbSBox_create $vdd_wire $metal_top2 {*}$strap STRIPE
  # A pad whose vdd pin has TopMetal2 over the rail: the strap must lie on
  # that piece across its width and add no cut.
  set own_top2 {}
  foreach piece [pad_pin_shapes $inst vdd $metal_top2] {
    lassign $piece px0 py0 px1 py1
    lassign $overlap ox0 oy0 ox1 oy1
    if { $px1 > $ox0 && $px0 < $ox1 && $py1 > $oy0 && $py0 < $oy1 } {
      lappend own_top2 $piece
    }
  }
  if { $own_top2 == {} } {
    cut_array $block $vdd_wire $cut_layer $metal_top1 $metal_top2 $overlap
  } else {
    lassign [lindex $own_top2 0] px0 py0 px1 py1
    if { [llength $own_top2] > 1 || $px0 > $x0 || $px1 < $x1 } {
      utl::error FLW 936 "The VDD strap of [$inst getName] does not lie across its pad's TopMetal2 vdd piece."
    }
    incr own_joins
  }

  # VSS on TopMetal1, from the vss rail across the VDD ring to the VSS ring
  lassign [pad_rail $inst vss $metal_top1] - rail_y0 - rail_y1
  if { $inward == 1 } {
    set y0 $rail_y0
    set y1 $vss_ring_y1
  } else {
    set y0 $vss_ring_y0
    set y1 $rail_y1
  }
  set stretch [free_stretch [expr { max($pad_x0, $vss_ring_x0) + $strap_clearance }] \
    [expr { min($pad_x1, $vss_ring_x1) - $strap_clearance }] \
    $top1_taken [expr { $inward == 1 ? $rail_y1 : $y0 }] [expr { $inward == 1 ? $y1 : $rail_y0 }] \
    $strap_clearance]
  if { $stretch == {} || [lindex $stretch 1] - [lindex $stretch 0] < [ord::microns_to_dbu 6.0] } {
    lappend skipped [$inst getName]
  } else {
    lassign $stretch free0 free1
    set width [expr { min($strap_width, $free1 - $free0) }]
    set x0 [expr { ($free0 + $free1 - $width) / 2 }]
    set x1 [expr { $x0 + $width }]
    odb::dbSBox_create $vss_wire $metal_top1 $x0 $y0 $x1 $y1 STRIPE
    cut_array $block $vss_wire $cut_layer $metal_top1 $metal_top2 [list $x0 $vss_ring_y0 $x1 $vss_ring_y1]
    lappend top1_taken [list $x0 $y0 $x1 $y1]
  }
  incr pads
}
if { [llength $skipped] > 0 } {
  utl::error FLW 934 "No room for a VSS strap at [llength $skipped] pads: $skipped"
}
utl::info FLW 935 "$pads north and south pad cells are strapped to the core ring, $own_joins of them through their own TopVia2 cuts."
