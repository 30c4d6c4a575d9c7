# Routing blockages over the SRAMs

# Signals may cross a macro on Metal5 only. Metal1 to Metal4 are blocked over
# each macro apart from a strip along its pin edge, where the router reaches
# the Metal2 pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_access [ord::microns_to_dbu $::env(MACRO_PIN_ACCESS)]

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } {
      set pin_y [expr { $pin_y + [[$iterm getBBox] yMin] }]
      incr pins
    }
  }
  if { $pin_y / $pins < ($y0 + $y1) / 2 } {
    set y0 [expr { $y0 + $pin_access }]
  } else {
    set y1 [expr { $y1 - $pin_access }]
  }
  foreach layer { Metal1 Metal2 Metal3 Metal4 } {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}

source [file join [file dirname [info script]] pad_straps.tcl]

# Grid checks
foreach net_name { VDD VSS } {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    utl::error FLW 921 "Supply net $net_name is not one connected grid: $message"
  }
}

# Every supply pin of every macro must carry a via from the Metal5 straps.
proc vias_on_layer { net bottom_layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] == $bottom_layer } {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set macro_vias {}
foreach net_name { VDD VSS } {
  dict set macro_vias $net_name [vias_on_layer [$block findNet $net_name] Metal4]
}
set bare_pins 0
set macro_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } {
      continue
    }
    set vias [dict get $macro_vias [[$iterm getNet] getName]]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        incr macro_pins
        set reached 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if { $x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin] } {
            set reached 1
            break
          }
        }
        if { !$reached } {
          incr bare_pins
          utl::warn FLW 922 "[$inst getName]/[[$iterm getMTerm] getName] at ([ord::dbu_to_microns [$rect xMin]], [ord::dbu_to_microns [$rect yMin]]) has no via from the grid."
        }
      }
    }
  }
}
if { $bare_pins > 0 } {
  utl::error FLW 923 "$bare_pins of $macro_pins macro supply pin shapes are not connected to the grid."
}
utl::info FLW 924 "All $macro_pins macro supply pin shapes carry grid vias."

# TopMetal2 lines wider than 5 um keep 5 um from any line that runs beside
# them for more than 50 um.
set wide [ord::microns_to_dbu 5.0]
set run_limit [ord::microns_to_dbu 50.0]
set lines {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "TopMetal2" } {
        lappend lines [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set close_lines 0
set count [llength $lines]
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
  set a_wide [expr { min($ax1 - $ax0, $ay1 - $ay0) > $wide }]
  for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
    lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
    if { !$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide } {
      continue
    }
    set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
    set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
    # Overlapping or touching shapes are one line.
    if { $gap_x <= 0 && $gap_y <= 0 } {
      continue
    }
    if { $gap_x > 0 && $gap_y > 0 } {
      continue
    }
    set spacing [expr { max($gap_x, $gap_y) }]
    set run [expr { $gap_x > 0 ? min($ay1, $by1) - max($ay0, $by0) : min($ax1, $bx1) - max($ax0, $bx0) }]
    if { $spacing < $wide && $run > $run_limit } {
      incr close_lines
      utl::warn FLW 925 "TopMetal2 $net_a and $net_b lines are [ord::dbu_to_microns $spacing] um apart over [ord::dbu_to_microns $run] um."
    }
  }
}
if { $close_lines > 0 } {
  utl::error FLW 926 "$close_lines pairs of TopMetal2 lines break the 5 um wide-line spacing."
}
utl::info FLW 927 "TopMetal2 wide-line spacing holds for $count supply lines."
