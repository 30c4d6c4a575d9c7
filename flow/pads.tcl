# Pad ring

# Slots in the order of the pad list: west and north from the north-west
# corner, east from the south-east corner, south from the south-west corner.
set pad_slots {
  west {
    adc_clk adc_a[15] adc_a[14] adc_a[13] adc_a[12] VDD adc_a[11] adc_a[10] adc_a[9] adc_a[8]
    IOVDD adc_a[7] adc_a[6] adc_a[5] adc_a[4] VSS adc_a[3] adc_a[2] adc_a[1] adc_a[0]
  }
  north {
    adc_b[15] adc_b[14] adc_b[13] adc_b[12] VDD adc_b[11] adc_b[10] adc_b[9] adc_b[8] IOVDD
    adc_b[7] adc_b[6] adc_b[5] adc_b[4] IOVSS adc_b[3] adc_b[2] adc_b[1] adc_b[0] VSS
  }
  east {
    cmd_data[0] cmd_data[1] cmd_data[2] cmd_data[3] cmd_frame host_clk IOVSS rd_data[0] rd_data[1] IOVDD
    rd_data[2] rd_data[3] rd_valid rd_clk rd_data[4] rd_data[5] IOVSS rd_data[6] rd_data[7] IOVDD
  }
  south {
    core_clk adc_push adc_blank adc_mode VDD VSS VDD VSS IOVDD rst_n
    scan_en test_mode IOVSS VDD VSS VDD VSS IOVSS host_ready host_error
  }
}

set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

set block [ord::get_db_block]

# Find the pad cell on a port through its net, and supply pads by master and
# edge, so that the ring does not depend on how synthesis spells instance names.
proc pad_of_port { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Pad list names port $port_name, which the netlist does not have."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 902 "Port $port_name reaches no pad cell."
}

proc supply_pads { block master_name edge } {
  set pads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name
         && [regexp "_[string index $edge 0](\[0-9\]+)$" [$inst getName] -> index] } {
      lappend pads [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $pads] { lindex $pair 1 }]
}

# Supply and I/O rails run through the pads by abutment
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

set io_offset [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Equal slots between the corner cells, each pad centred in its slot
set die [$block getDieArea]
set die_side [ord::dbu_to_microns [$die dx]]
set row_start [expr { $io_offset + $::env(IO_LENGTH) }]
set row_length [expr { $die_side - 2 * $row_start }]
set slots $::env(PAD_SLOTS_PER_EDGE)
set slot_pitch [expr { $row_length / $slots }]
set rows { west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH }

foreach edge { west north east south } {
  set names [dict get $pad_slots $edge]
  if { [llength $names] != $slots } {
    utl::error FLW 903 "The $edge edge lists [llength $names] pads for $slots slots."
  }
  set used {}
  set index 0
  foreach name $names {
    if { [dict exists $supply_masters $name] } {
      set candidates [supply_pads $block [dict get $supply_masters $name] $edge]
      set count [llength [lsearch -all -exact $used $name]]
      set inst [lindex $candidates $count]
      if { $inst == "" } {
        utl::error FLW 904 "No [dict get $supply_masters $name] pad left for the $edge edge."
      }
      lappend used $name
    } else {
      set inst [pad_of_port $block $name]
    }

    # The west list runs from north to south, the rows count from south up.
    set slot [expr { $edge == "west" ? $slots - 1 - $index : $index }]
    set location [expr { round($row_start + ($slot + 0.5) * $slot_pitch - $::env(IO_WIDTH) / 2.0) }]
    place_pad -row [dict get $rows $edge] -location $location [$inst getName]
    incr index
  }
}

# Every pad cell of the netlist must have found its slot
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in { PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER } } {
    if { ![$inst isPlaced] } {
      utl::error FLW 905 "Pad [$inst getName] is in no slot of the pad list."
    }
  }
}

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row { IO_NORTH IO_EAST IO_SOUTH IO_WEST } {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Bond pads sit on the outer edge of each pad cell
set pad_cells {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]] \
  {*}$pad_cells

remove_io_rows
