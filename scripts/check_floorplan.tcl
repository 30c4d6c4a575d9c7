# Placed design against the floorplan and scan plan

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

# Plan figures
set halo 40.0
set averager_channel 150.0
set back_to_back 40.0
set east_strip 250.0
set target_utilization 52.0
set utilization_margin 8.0
set chain_count 4
set chain_spread 0.10
set row_tolerance 4.0
set spare_edge_keepout 60.0
set spare_readout_keepout 60.0

# Flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach { name expected } [list MACRO_HALO 40 AVERAGER_CHANNEL 150 EAST_STRIP 250 \
                             SCAN_CHAINS $chain_count MAX_ROUTING_LAYER Metal5] {
  if { ![dict exists $settings $name] || [dict get $settings $name] ne $expected } {
    fail "flow setting $name is [expr { [dict exists $settings $name] ? [dict get $settings $name] : {unset} }], the plan wants $expected"
  }
}
if { [dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] ni { Metal1 Metal2 } } {
  fail "signal routing starts on [dict get $settings MIN_ROUTING_LAYER], the plan wants Metal1 or Metal2"
}

# Macros by master and wrapper name
set core [$block getCoreArea]
proc macro { wrapper master } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp "(^|\\W)${wrapper}\\W+u_macro$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "expected one $master for $wrapper, found [llength $found]"
    return ""
  }
  return [lindex $found 0]
}

# Edge that carries the signal pins, from the placed pin shapes
proc pin_edge { inst } {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] - [$box yMin] < 2 * $::dbu } {
      incr low
    } elseif { [$box yMax] - [$pin yMax] < 2 * $::dbu } {
      incr high
    } else {
      return "side"
    }
  }
  if { $low > 0 && $high == 0 } {
    return bottom
  }
  if { $high > 0 && $low == 0 } {
    return top
  }
  return mixed
}

# Orientation that the LEF needs for a pin edge: R0 leaves the pins where the
# LEF has them, MX flips them to the other long edge.
proc lef_orient { master edge } {
  set low 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      set low [expr { [[$mterm getBBox] yMin] < [$master getHeight] / 2 }]
      break
    }
  }
  return [expr { ($edge == "bottom") == $low ? "R0" : "MX" }]
}

set bins_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set template_master RM_IHPSG13_1P_512x32_c2_bm_bist

# Bins: one column, from north to south, with the edge that faces each
# macro's averager channel
set bins_rows { b1 bottom b0 top a1 bottom a0 top }
foreach { row edge } $bins_rows {
  set inst [macro bins_$row $bins_master]
  if { $inst == "" } {
    continue
  }
  set bins($row) [$inst getBBox]
  if { [pin_edge $inst] != $edge } {
    fail "[$inst getName] has its pins on the [pin_edge $inst] edge, the plan wants $edge"
  }
  set want [lef_orient [$inst getMaster] $edge]
  if { [$inst getOrient] != $want } {
    fail "[$inst getName] is [$inst getOrient], its pin edge needs $want"
  }
}
if { [array size bins] == 4 } {
  set x [lsort -unique [lmap { row edge } $bins_rows { [set bins($row)] xMin }]]
  if { [llength $x] != 1 } {
    fail "the bins are not in one column ([lmap value $x { um $value }])"
  }
  set east [um [expr { [$core xMax] - [$bins(b1) xMax] }]]
  if { abs($east - $east_strip - $halo) > 1.0 } {
    fail "east strip and halo are $east um, the plan wants [expr { $east_strip + $halo }]"
  }
  set gaps [list \
    "averager channel B" [expr { [$bins(b1) yMin] - [$bins(b0) yMax] }] $averager_channel \
    "back-to-back gap" [expr { [$bins(b0) yMin] - [$bins(a1) yMax] }] $back_to_back \
    "averager channel A" [expr { [$bins(a1) yMin] - [$bins(a0) yMax] }] $averager_channel]
  foreach { name gap want } $gaps {
    if { abs([um $gap] - $want) > $row_tolerance } {
      fail "$name is [um $gap] um, the plan wants $want"
    }
  }
  # The north and south strips share what the column leaves.
  set north [um [expr { [$core yMax] - [$bins(b1) yMax] }]]
  set south [um [expr { [$bins(a0) yMin] - [$core yMin] }]]
  if { $north < $halo || $south < $halo } {
    fail "the bins column leaves $north um to the north and $south um to the south core edge, under the halo"
  }
  if { abs($north - $south) > $row_tolerance } {
    fail "the north and south strips differ by [format %.2f [expr { abs($north - $south) }]] um"
  }
  puts [format "Strips: west %.2f, east %.2f, north %.2f, south %.2f um (halos included)" \
    [um [expr { [$bins(a0) xMin] - [$core xMin] }]] $east $north $south]
}

# Templates: in the west strip, pin edges in line with the bins across their
# channel's mouth, east halo against the bins' west halo
set template_rows { b_0 b1 bottom b_1 b0 top a_1 a1 bottom a_0 a0 top }
foreach { name row edge } $template_rows {
  set inst [macro tmpl_$name $template_master]
  if { $inst == "" || ![info exists bins($row)] } {
    continue
  }
  set box [$inst getBBox]
  if { [pin_edge $inst] != $edge } {
    fail "[$inst getName] has its pins on the [pin_edge $inst] edge, the plan wants $edge"
  }
  set want [lef_orient [$inst getMaster] $edge]
  if { [$inst getOrient] != $want } {
    fail "[$inst getName] is [$inst getOrient], its pin edge needs $want"
  }
  set line [expr { $edge == "bottom" ? [$box yMin] - [$bins($row) yMin] : [$box yMax] - [$bins($row) yMax] }]
  if { abs([um $line]) > $row_tolerance } {
    fail "[$inst getName] pin edge is [um $line] um off the pin edge of bins_$row"
  }
  set gap [um [expr { [$bins($row) xMin] - [$box xMax] }]]
  if { abs($gap - 2 * $halo) > 1.0 } {
    fail "[$inst getName] is $gap um west of bins_$row, the plan wants [expr { 2 * $halo }]"
  }
  if { [um [expr { [$box xMin] - [$core xMin] }]] < $halo - 1.0 } {
    fail "[$inst getName] leaves less than its halo to the west core edge"
  }
}

# Halos: no cell within the halo of a macro
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set margin [expr { round($halo * $dbu) - 1 }]
  lappend keepouts [list [$inst getName] [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
}
set intruders 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { ![$master isCore] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      incr intruders
      if { $intruders <= 5 } {
        puts "  [$inst getName] in the halo of $name"
      }
      break
    }
  }
}
if { $intruders > 0 } {
  fail "$intruders cells lie in macro halos"
}

# Utilization of the core by cells and macros
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
  [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] [expr { $core_area / $dbu / $dbu }]]
if { abs($utilization - $target_utilization) > $utilization_margin } {
  fail [format "utilization is %.1f%%, the plan wants %.0f%% within %.0f points" $utilization $target_utilization $utilization_margin]
}

# Routing layers: Metal1 to Metal4 blocked over each macro but for its pin strip
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach layer { Metal1 Metal2 Metal3 Metal4 } {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if { [[$shape getTechLayer] getName] == $layer && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
           && [$shape dy] >= [$box dy] - 5 * $dbu && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      fail "[$inst getName] has no $layer routing blockage"
    }
  }
}
# Spare islands: complete, on rows, clear of the edge band and the readout
# cluster (the halo check above covers the macros)
set spare_kinds { ff mux nand nor aoi inv lo hi }
set spare_islands [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z]+[0-9]+)_([a-z]+)$} [$inst getName] -> island kind] } {
    dict lappend spare_islands $island $kind
  }
}
set island_count [dict size $spare_islands]
puts "Spare islands: $island_count"
set spare_budget [expr { [dict exists $settings SPARE_MAX_ISLANDS] ? [dict get $settings SPARE_MAX_ISLANDS] : 0 }]
if { $island_count == 0 || $island_count > $spare_budget } {
  fail "$island_count spare islands, the flow's budget is $spare_budget"
}
dict for { island kinds } $spare_islands {
  if { [lsort $kinds] ne [lsort $spare_kinds] } {
    fail "spare island $island holds {$kinds}"
  }
}
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set readout_y {}
foreach bterm [$block getBTerms] {
  if { [regexp {^rd_(data\[[0-9]+\]|valid|clk)$} [$bterm getName]] } {
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend readout_y $y
    }
  }
}
set edge_band [expr { round($spare_edge_keepout * $dbu) }]
set readout_band [expr { round($spare_readout_keepout * $dbu) }]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set on_row 0
  foreach row_box $row_boxes {
    if { [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && [$box yMin] == [$row_box yMin] } {
      set on_row 1
      break
    }
  }
  if { !$on_row } {
    fail "[$inst getName] is on no row"
  }
  if { [$box xMin] < [$core xMin] + $edge_band || [$box xMax] > [$core xMax] - $edge_band
       || [$box yMin] < [$core yMin] + $edge_band || [$box yMax] > [$core yMax] - $edge_band } {
    fail "[$inst getName] is in the band along the core edge"
  }
  if { [llength $readout_y] > 0 && [$box xMax] > [$core xMax] - $readout_band
       && [$box yMax] > [tcl::mathfunc::min {*}$readout_y] - $readout_band
       && [$box yMin] < [tcl::mathfunc::max {*}$readout_y] + $readout_band } {
    fail "[$inst getName] is in the readout output cluster"
  }
}

# Pads: order and side
set pad_list {
  west {adc_clk adc_a[15] adc_a[14] adc_a[13] adc_a[12] VDD adc_a[11] adc_a[10] adc_a[9] adc_a[8]
        IOVDD adc_a[7] adc_a[6] adc_a[5] adc_a[4] VSS adc_a[3] adc_a[2] adc_a[1] adc_a[0]}
  north {adc_b[15] adc_b[14] adc_b[13] adc_b[12] VDD adc_b[11] adc_b[10] adc_b[9] adc_b[8] IOVDD
         adc_b[7] adc_b[6] adc_b[5] adc_b[4] IOVSS adc_b[3] adc_b[2] adc_b[1] adc_b[0] VSS}
  east {cmd_data[0] cmd_data[1] cmd_data[2] cmd_data[3] cmd_frame host_clk IOVSS rd_data[0] rd_data[1] IOVDD
        rd_data[2] rd_data[3] rd_valid rd_clk rd_data[4] rd_data[5] IOVSS rd_data[6] rd_data[7] IOVDD}
  south {core_clk adc_push adc_blank adc_mode VDD VSS VDD VSS IOVDD rst_n
         scan_en test_mode IOVSS VDD VSS VDD VSS IOVSS host_ready host_error}
}
set supply_of_master { sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS }
set die [$block getDieArea]
foreach edge { west north east south } {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_IOPad* $master] } {
      continue
    }
    set box [$inst getBBox]
    set side [lindex [lsort -real -index 1 [list \
      [list west [expr { [$box xMin] - [$die xMin] }]] [list east [expr { [$die xMax] - [$box xMax] }]] \
      [list south [expr { [$box yMin] - [$die yMin] }]] [list north [expr { [$die yMax] - [$box yMax] }]]]] 0 0]
    if { $side != $edge } {
      continue
    }
    if { [dict exists $supply_of_master $master] } {
      set label [dict get $supply_of_master $master]
    } else {
      set label ""
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getName] == "pad" && [$iterm getNet] != "NULL" } {
          foreach bterm [[$iterm getNet] getBTerms] {
            set label [$bterm getName]
          }
        }
      }
    }
    # Along the edge in the order of the pad list
    set position [expr { $edge in { north south } ? [$box xMin] : [$box yMin] }]
    if { $edge == "west" } {
      set position [expr { -$position }]
    }
    lappend found [list $position $label]
  }
  set order [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
  if { [lrange $order 0 end] ne [lrange [dict get $pad_list $edge] 0 end] } {
    fail "$edge pads are \{$order\}, the pad list has \{[dict get $pad_list $edge]\}"
  }
}

# Scan chains: from each cmd_data pad through the scan data pins
proc core_net { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" } {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side != "NULL" } {
      return [$core_side getNet]
    }
  }
  return "NULL"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
    incr scan_flops
    if { [[$inst findITerm SCD] getNet] == "NULL" } {
      fail "[$inst getName] has an open scan input"
    }
  }
}
# The next scan input on a net, through the buffers that repair put on it and
# through inverters, which repair may take from the logic for the scan path
proc next_scan_pin { net } {
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" || ($pin == "D" && [string match *lockup* [$inst getName]]) } {
        return $iterm
      }
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" && ![dict exists $seen [[$output getNet] getName]] } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [core_net "cmd_data\[$chain\]"]
  set length 0
  set visited [dict create]
  while { $net != "NULL" } {
    set iterm [next_scan_pin $net]
    if { $iterm == "" } {
      break
    }
    set inst [$iterm getInst]
    if { [dict exists $visited [$inst getName]] } {
      fail "scan chain $chain loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if { [[$iterm getMTerm] getName] == "SCD" } {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  puts "Scan chain $chain: $length flip-flops"
}
set total [tcl::mathop::+ {*}$lengths]
if { $total != $scan_flops } {
  fail "the chains hold $total of $scan_flops scan flip-flops"
}
if { $total > 0 } {
  set mean [expr { double($total) / $chain_count }]
  foreach length $lengths {
    if { abs($length - $mean) > $chain_spread * $mean } {
      fail "scan chain lengths $lengths differ by more than [expr { round(100 * $chain_spread) }]%"
      break
    }
  }
}

if { [llength $failures] > 0 } {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: placed design matches the floorplan and scan plan"
