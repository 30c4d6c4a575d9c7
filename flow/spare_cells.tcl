# Spare-cell islands

# Each island is one scan flip-flop, five gates and a pair of tie cells, set
# side by side in one row and fixed after global placement, so that repair,
# the clock tree and the scan stitch work round them. Liberty allows eight
# loads on a tie cell: the low tie takes the flip-flop's D and eight gate
# inputs, the high tie RESET_B and the other three gate inputs.
set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set island_cells {
  ff sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  aoi sg13g2_a21oi_1 inv sg13g2_inv_2 lo sg13g2_tielo hi sg13g2_tiehi
}
set low_pins { ff D mux A0 mux A1 mux S nand A nand B nor A nor B }
set high_pins { ff RESET_B aoi A1 aoi A2 aoi B1 inv A }

set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set edge_keepout [expr { round($::env(SPARE_EDGE_KEEPOUT) * $dbu) }]
set readout_keepout [expr { round($::env(SPARE_READOUT_KEEPOUT) * $dbu) }]
set max_islands $::env(SPARE_MAX_ISLANDS)

set ::island_width 0
foreach { kind master_name } $island_cells {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 1001 "Spare cell master $master_name is not in the library."
  }
  set ::island_width [expr { $::island_width + [$master getWidth] }]
}

# Keep-outs: macros and their halos, a band along the core edge where cells
# are placed by hand next to their pads, and the readout output cluster
set ::keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set obstacles $::keepouts
lappend ::keepouts \
  [list [$core xMin] [$core yMin] [$core xMax] [expr { [$core yMin] + $edge_keepout }]] \
  [list [$core xMin] [expr { [$core yMax] - $edge_keepout }] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [expr { [$core xMin] + $edge_keepout }] [$core yMax]] \
  [list [expr { [$core xMax] - $edge_keepout }] [$core yMin] [$core xMax] [$core yMax]]

set readout_y {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^rd_(data\[[0-9]+\]|valid|clk)$} [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend readout_y $y
  }
}
if { [llength $readout_y] == 0 } {
  utl::error FLW 1002 "No readout pads were found."
}
set readout_box [list [expr { [$core xMax] - $readout_keepout }] \
  [expr { [tcl::mathfunc::min {*}$readout_y] - $readout_keepout }] [$core xMax] \
  [expr { [tcl::mathfunc::max {*}$readout_y] + $readout_keepout }]]
lappend ::keepouts $readout_box

proc overlaps { box x0 y0 x1 y1 } {
  lassign $box bx0 by0 bx1 by1
  return [expr { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 }]
}

# Rows of the standard-cell regions, by their lower edge
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set ::rows [lsort -integer -index 0 $::rows]

# A free spot for an island near (x, y): the closest site position, within
# the search distance, in a row whose stretch under the island is clear of
# keep-outs and of islands already placed
set ::islands {}
proc free_spot { x y search } {
  global rows keepouts island_width
  set best ""
  set best_distance $search
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site height
    set dy [expr { abs($row_y - $y) }]
    if { $dy >= $best_distance } {
      continue
    }
    set start [expr { $row_x0 + round(double($x - $island_width / 2 - $row_x0) / $site) * $site }]
    for { set step 0 } { $step * $site + $dy < $best_distance } { incr step } {
      foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        set x1 [expr { $candidate + $island_width }]
        if { $candidate < $row_x0 || $x1 > $row_x1 } {
          continue
        }
        set clear 1
        foreach box [concat $keepouts [lmap island $::islands { lrange $island 2 5 }]] {
          if { [overlaps $box $candidate $row_y $x1 [expr { $row_y + $height }]] } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set best [list $candidate $row_y $orient]
          set best_distance [expr { $step * $site + $dy }]
          break
        }
      }
      if { $best ne "" && $best_distance <= $step * $site + $dy } {
        break
      }
    }
  }
  return $best
}

# Registers of the design and their places
set ::registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$inst findITerm Q] == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend ::registers [list $x $y [$clock getNet]]
}

set ::region_count [dict create]
proc add_island { region x y search } {
  global island_width
  set spot [free_spot $x $y $search]
  if { $spot eq "" } {
    return 0
  }
  dict incr ::region_count $region
  set region $region[expr { [dict get $::region_count $region] - 1 }]
  lassign $spot x0 y0 orient
  set height [lindex [lsearch -inline -integer -index 0 $::rows $y0] 5]
  lappend ::islands [list $region $orient $x0 $y0 [expr { $x0 + $island_width }] [expr { $y0 + $height }]]
  return 1
}

# Narrow bands between macros: each gap between two macros that face each
# other across less than the pitch gets a line of islands along its middle.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
proc band_name { lower upper } {
  set tags {}
  foreach inst [list $lower $upper] {
    if { [regexp {bins_([ab])[01]\.} [$inst getName] -> channel] } {
      lappend tags [list bins $channel]
    } elseif { [regexp {tmpl_([ab])_[01]\.} [$inst getName] -> channel] } {
      lappend tags [list tmpl $channel]
    } else {
      return gap
    }
  }
  lassign $tags first second
  if { [lindex $first 1] ne [lindex $second 1] || [lindex $first 0] ne [lindex $second 0] } {
    return gap
  }
  set channel [lindex $first 1]
  return [expr { [lindex $first 0] == "tmpl" ? "mouth$channel" : "chan$channel" }]
}
set bands {}
foreach first $macros {
  foreach second $macros {
    if { $first == $second } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x0 [expr { max([$a xMin], [$b xMin]) }]
    set x1 [expr { min([$a xMax], [$b xMax]) }]
    set y0 [expr { max([$a yMin], [$b yMin]) }]
    set y1 [expr { min([$a yMax], [$b yMax]) }]
    set vertical_gap [expr { [$b yMin] - [$a yMax] }]
    set horizontal_gap [expr { [$b xMin] - [$a xMax] }]
    if { $x1 > $x0 && $vertical_gap > 0 && $vertical_gap < $pitch } {
      lappend bands [list [band_name $first $second] $x0 [$a yMax] $x1 [$b yMin] x]
    } elseif { $y1 > $y0 && $horizontal_gap > 0 && $horizontal_gap < $pitch } {
      lappend bands [list [band_name $first $second] [$a xMax] $y0 [$b xMin] $y1 y]
    }
  }
}

# Lines along the bands, one island a pitch
set band_count 0
foreach band $bands {
  lassign $band name x0 y0 x1 y1 axis
  set length [expr { $axis == "x" ? $x1 - $x0 : $y1 - $y0 }]
  set count [expr { max(1, round(double($length) / $pitch)) }]
  for { set i 0 } { $i < $count } { incr i } {
    set along [expr { ($i + 0.5) * $length / $count }]
    if { $axis == "x" } {
      set x [expr { round($x0 + $along) }]
      set y [expr { ($y0 + $y1) / 2 }]
      set search [expr { ($y1 - $y0) / 2 }]
    } else {
      set x [expr { ($x0 + $x1) / 2 }]
      set y [expr { round($y0 + $along) }]
      set search [expr { ($x1 - $x0) / 2 }]
    }
    incr band_count [add_island $name $x $y $search]
  }
}

# Points of the standard-cell rows, at most 40 um apart, for the reach. Each
# sampled row is covered from end to end, and the first and last rows are
# always sampled, so that cells at the core edge count.
set samples {}
set step [expr { 40 * $dbu }]
set last_y ""
set top_row_y [lindex $::rows end 0]
foreach row $::rows {
  lassign $row row_y row_x0 row_x1
  if { $last_y ne "" && $row_y - $last_y < $step && $row_y != $last_y && $row_y != $top_row_y } {
    continue
  }
  set last_y $row_y
  set count [expr { max(1, int(ceil(double($row_x1 - $row_x0) / $step))) }]
  for { set index 0 } { $index <= $count } { incr index } {
    set x [expr { $row_x0 + ($row_x1 - 1 - $row_x0) * $index / $count }]
    set covered 0
    foreach box $obstacles {
      if { [overlaps $box $x $row_y [expr { $x + 1 }] [expr { $row_y + 1 }]] } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend samples [list $x $row_y]
    }
  }
}

# The sample point farthest from its nearest island, by Manhattan distance
proc farthest_sample { samples { skip {} } } {
  set worst ""
  foreach sample $samples {
    if { [dict exists $skip $sample] } {
      continue
    }
    lassign $sample x y
    set nearest ""
    foreach island $::islands {
      lassign $island region orient x0 y0 x1
      set distance [expr { abs(($x0 + $x1) / 2 - $x) + abs($y0 - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $worst eq "" || $nearest > [lindex $worst 0] } {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

# The farthest-first choice leaves several points near the same reach once
# the budget is spent. Each round moves the grid or gap island nearest to the
# farthest point part of the way towards it, and keeps the move only if the
# reach over all points falls.
# An island moved to a free spot near (x, y), or left where it was
proc move_island { index x y search } {
  set island [lindex $::islands $index]
  set ::islands [lreplace $::islands $index $index]
  set spot [free_spot $x $y $search]
  if { $spot eq "" } {
    set ::islands [linsert $::islands $index $island]
    return ""
  }
  lassign $spot x0 y0 orient
  set height [lindex [lsearch -inline -integer -index 0 $::rows $y0] 5]
  set ::islands [linsert $::islands $index \
    [list [lindex $island 0] $orient $x0 $y0 [expr { $x0 + $::island_width }] [expr { $y0 + $height }]]]
  return $island
}

# The flow sources this script inside a procedure, so the values that the
# procedure below shares are set in the global namespace.
set ::reach_aim [expr { round($::env(SPARE_REACH_AIM) * $dbu) }]
set ::core $core
set ::pitch $pitch
set ::max_islands $max_islands
set ::samples $samples

# Grid and gap islands for one shift of the grid, after the band islands
proc place_grid_and_gaps { shift_x shift_y } {
  global core pitch max_islands samples reach_aim
  set ::islands $::band_islands
  set ::region_count $::band_region_count

  # Staggered grid over the rest of the core, every other line offset by half
  # a pitch. A grid point takes an island within a third of the pitch of it,
  # unless another island is as close.
  set grid_count 0
  set line 0
  for { set y [expr { [$core yMin] + $pitch / 2 + $shift_y }] } { $y < [$core yMax] } { incr y $pitch } {
    set offset [expr { $line % 2 ? $pitch / 2 : 0 }]
    for { set x [expr { [$core xMin] + $pitch / 4 + $offset + $shift_x }] } { $x < [$core xMax] } { incr x $pitch } {
      set near 0
      foreach island $::islands {
        lassign $island region orient ix0 iy0
        if { abs($ix0 - $x) + abs($iy0 - $y) < $pitch / 3 } {
          set near 1
          break
        }
      }
      if { !$near } {
        incr grid_count [add_island grid $x $y [expr { $pitch / 3 }]]
      }
    }
    incr line
  }

  # The grid misses strips narrower than the pitch between a macro and the
  # core edge where no grid line falls. The rest of the budget goes to the
  # points farthest from any island, one at a time, while the reach is over
  # the aim.
  set fill_count 0
  set refused [dict create]
  while { [llength $::islands] < $max_islands && [dict size $refused] < [llength $samples] } {
    set worst [farthest_sample $samples $refused]
    lassign $worst distance x y
    if { $distance <= $reach_aim } {
      break
    }
    if { [add_island fill $x $y [expr { $pitch / 3 }]] } {
      incr fill_count
    } else {
      dict set refused [list $x $y] 1
    }
  }

  # Moves towards the farthest point while they shorten the reach
  set moves 0
  set worst [farthest_sample $samples]
  for { set round 0 } { $round < 200 && [lindex $worst 0] > $reach_aim } { incr round } {
    lassign $worst distance x y
    set nearest ""
    set index 0
    foreach island $::islands {
      lassign $island region orient x0 y0 x1
      set length [expr { abs(($x0 + $x1) / 2 - $x) + abs($y0 - $y) }]
      if { [regexp {^(grid|fill)[0-9]+$} $region] && ($nearest eq "" || $length < [lindex $nearest 0]) } {
        set nearest [list $length $index [expr { ($x0 + $x1) / 2 }] $y0]
      }
      incr index
    }
    if { $nearest eq "" } {
      break
    }
    lassign $nearest length index island_x island_y
    set improved 0
    foreach share { 0.5 0.25 0.1 } {
      set target_x [expr { round($island_x + $share * ($x - $island_x)) }]
      set target_y [expr { round($island_y + $share * ($y - $island_y)) }]
      set old [move_island $index $target_x $target_y [expr { $pitch / 5 }]]
      if { $old eq "" } {
        continue
      }
      set trial [farthest_sample $samples]
      if { [lindex $trial 0] < $distance } {
        set worst $trial
        set improved 1
        incr moves
        break
      }
      set ::islands [lreplace $::islands $index $index $old]
    }
    if { !$improved } {
      break
    }
  }
  lassign [farthest_sample $samples] distance
  return [list $distance $::islands $::region_count $grid_count $fill_count $moves $shift_x $shift_y]
}

# The grid is tried at shifts of an eighth and a quarter of the pitch each
# way, and the shift with the shortest reach is kept. On the placement of
# layout-p7, 44 islands reached 409 um with the grid as drawn and 332 um with
# it shifted by a quarter pitch both ways.
set ::band_islands $::islands
set ::band_region_count $::region_count
set best ""
foreach shift_x { 0 -1 1 -2 2 } {
  foreach shift_y { 0 -1 1 -2 2 } {
    set result [place_grid_and_gaps [expr { $shift_x * $pitch / 8 }] [expr { $shift_y * $pitch / 8 }]]
    if { $best eq "" || [lindex $result 0] < [lindex $best 0] } {
      set best $result
    }
  }
}
lassign $best distance ::islands ::region_count grid_count fill_count moves shift_x shift_y

set total [llength $::islands]
utl::info FLW 1003 "Spare islands: $total ($band_count on [llength $bands] bands, $grid_count on the grid, $fill_count in gaps, $moves moves), pitch [expr { $pitch / $dbu }] um, grid shifted\
  by [expr { $shift_x / $dbu }] and [expr { $shift_y / $dbu }] um, reach over the rows [expr { $distance / $dbu }] um."
if { $total > $max_islands } {
  utl::error FLW 1004 "$total spare islands exceed the budget of $max_islands."
}

# Core side of a pad input
proc pad_core_net { port } {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side != "NULL" } {
      return [$core_side getNet]
    }
  }
  utl::error FLW 1005 "Port $port reaches no input pad."
}
set scan_en_net [pad_core_net scan_en]

# Ungated root of a register's clock: up through inverters, buffers and clock
# gates to the pad or clock mux that drives it
proc clock_root_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [string match PAD* [[$driver getMaster] getType]] } {
      return $net
    }
    if { [$driver findITerm GCLK] != "NULL" } {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 1006 "Clock tree of [$net getName] is deeper than 64 cells."
}

# Islands
foreach island $::islands {
  lassign $island region orient x y
  set prefix spare_$region
  set low_net [odb::dbNet_create $block ${prefix}_low_net]
  set high_net [odb::dbNet_create $block ${prefix}_high_net]
  set cells [dict create]
  foreach { kind master_name } $island_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $x + [[$inst getMaster] getWidth] }]
    dict set cells $kind $inst
  }
  [[dict get $cells lo] findITerm L_LO] connect $low_net
  [[dict get $cells hi] findITerm L_HI] connect $high_net
  foreach { kind pin } $low_pins {
    [[dict get $cells $kind] findITerm $pin] connect $low_net
  }
  foreach { kind pin } $high_pins {
    [[dict get $cells $kind] findITerm $pin] connect $high_net
  }

  # The flip-flop joins the scan enable and the nearest register's clock root.
  # The root sets its tree for the scan stitch and for the clock join after
  # the tree stage, which takes the pin off the root while the trees are built.
  set flop [dict get $cells ff]
  [$flop findITerm SCE] connect $scan_en_net
  lassign [$flop getLocation] fx fy
  set nearest ""
  set nearest_distance ""
  foreach register $::registers {
    lassign $register rx ry clock_net
    set distance [expr { abs($rx - $fx) + abs($ry - $fy) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $clock_net
      set nearest_distance $distance
    }
  }
  [$flop findITerm CLK] connect [clock_root_net $nearest]

  # Repair must leave the gates and ties as they are. The flip-flop stays
  # free, because its clock pin is joined again after the tree stage.
  foreach kind { mux nand nor aoi inv lo hi } {
    [dict get $cells $kind] setDoNotTouch 1
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  utl::info FLW 1007 "$prefix at [expr { double([lindex $island 2]) / $dbu }] [expr { double([lindex $island 3]) / $dbu }], clock [[[$flop findITerm CLK] getNet] getName]"
}

global_connect
