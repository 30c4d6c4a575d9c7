# Readout outputs at their pads

# The ten output muxes of the readout (rd_data, rd_valid and rd_clk) go to the
# core's east edge, level with their pads, and the registers and scan muxes
# that feed them go right beside them. The high-phase registers have half a
# period to reach the pins, which a wire across the east strip would take up.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc pad_pin_of { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "c2p" } {
      return $iterm
    }
  }
  return ""
}

proc driver_inst { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set muxes {}
foreach inst [$block getInsts] {
  if { [regexp {u_host\.u_rd_(data_mux_[0-9]+|valid_mux|clk_mux)$} [$inst getName]] } {
    lappend muxes $inst
  }
}
if { [llength $muxes] != 10 } {
  utl::error FLW 976 "Found [llength $muxes] readout muxes, expected 10."
}

set gap [ord::microns_to_dbu 2.0]
set pad_buffer_width [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]
set moved 0
foreach mux $muxes {
  set pad_pin [pad_pin_of [[$mux findITerm X] getNet]]
  if { $pad_pin == "" } {
    utl::error FLW 977 "[$mux getName] drives no output pad."
  }
  lassign [$pad_pin getAvgXY] found x y

  # Pad input behind a buffer
  # The pad's input takes up to 0.04 pF, on which the mux's edge reached
  # 0.26 ns at the slow corner (the pad library's 10 to 90%), over the 0.22 ns
  # clock-path limit of host_clk, which selects the mux.
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [[$pad_pin getInst] getName]/c2p] \
    -buffer_name readout_pad_buffer -net_name readout_pad_net
  set x [expr { [$core xMax] - $pad_buffer_width - $gap }]
  place_at [driver_inst $pad_pin] $x $y
  set x [expr { $x - [[$mux getMaster] getWidth] - $gap }]
  place_at $mux $x $y
  incr moved

  # Data inputs: a register, or a scan mux or buffer with a register behind it
  foreach pin { A0 A1 } {
    set inst [driver_inst [$mux findITerm $pin]]
    while { $inst != "" && [[$inst getMaster] getType] == "CORE" } {
      set x [expr { $x - [[$inst getMaster] getWidth] - $gap }]
      place_at $inst $x $y
      incr moved
      set master [[$inst getMaster] getName]
      if { [string match *u_scan_*_mux* [$inst getName]] } {
        set inst [driver_inst [$inst findITerm A0]]
      } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
        set inst [driver_inst [$inst findITerm A]]
      } else {
        break
      }
    }
  }
}
set_dont_touch [get_cells readout_pad_buffer*]
detailed_placement
utl::info FLW 978 "$moved readout cells moved next to their pads."
