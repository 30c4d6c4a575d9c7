# Procedures shared by the tap hold ECO steps

set ::block [ord::get_db_block]
set ::db [ord::get_db]

# Prefix of the new gates and their nets, which the picture looks for too
set ::eco_prefix taphold_
# Liberty's fanout limit, which every net of the kit keeps
set ::max_fanout 8

# Connections

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers by their RTL name
# Synthesis names a flip-flop after its register with a suffix for its kind
# ($_DFFE_PN0P_ and the like), and the database escapes the brackets.
proc register_table { } {
  if { ![info exists ::register_table] } {
    set ::register_table [dict create]
    foreach inst [$::block getInsts] {
      set full [plain_name $inst]
      set cut [string first {$_} $full]
      if { $cut > 0 && [$inst findITerm CLK] != "NULL" } {
        dict set ::register_table [string range $full 0 [expr { $cut - 1 }]] $inst
      }
    }
  }
  return $::register_table
}

proc register { name } {
  set table [register_table]
  if { ![dict exists $table $name] } {
    utl::error FLW 1101 "No register $name in the database."
  }
  return [dict get $table $name]
}

proc register_q { name } {
  return [[[register $name] findITerm Q] getNet]
}

# Registers whose RTL name matches a glob pattern
proc registers { pattern } {
  return [dict values [dict filter [register_table] key $pattern]]
}

# The worst of a list of paths, which find_timing_paths gives one a group
proc worst_path { paths } {
  set worst ""
  foreach path $paths {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

# Instance names and locations

proc plain_name { inst } {
  return [string map { \\ "" } [$inst getName]]
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

proc microns { point } {
  return [format "(%.1f, %.1f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# The nets that the ECO changed, kept in the database so that each later step
# reroutes and times the same ones
proc eco_nets { } {
  set property [odb::dbStringProperty_find $::block taphold_nets]
  if { $property == "NULL" } {
    utl::error FLW 1102 "The database holds no list of the ECO's nets."
  }
  set nets {}
  foreach name [$property getValue] {
    set net [$::block findNet $name]
    if { $net != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc add_eco_nets { nets } {
  set property [odb::dbStringProperty_find $::block taphold_nets]
  set names [expr { $property == "NULL" ? {} : [$property getValue] }]
  foreach net $nets {
    lappend names [$net getName]
  }
  set names [lsort -unique $names]
  if { $property == "NULL" } {
    odb::dbStringProperty_create $::block taphold_nets $names
  } else {
    $property setValue $names
  }
}

# Driver pins of the changed nets, through which the changed cones run
proc changed_pins { } {
  set pins {}
  foreach net [eco_nets] {
    set driver [driver_of $net]
    if { $driver ne "" } {
      lappend pins [sta::db_to_sta_pin $driver]
    }
  }
  return $pins
}

# Routing of changed nets
# Each net whose pins changed loses its wires, so that the incremental global
# route and the detailed route wire it again from its new pins.
proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# Windows of free sites
# The rows are full of fill and decap cells. Those that overlap a window
# round a new cell's place are removed, and the window grows until it frees
# twice the cell's width.
proc open_window { inst point } {
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set width [[$inst getMaster] getWidth]
  lassign $point x y
  set freed 0
  set half [expr { $width + [ord::microns_to_dbu 2.0] }]
  while { $freed < 2 * $width } {
    foreach filler [$::block getInsts] {
      if { ![[$filler getMaster] isFiller] } {
        continue
      }
      set box [$filler getBBox]
      if { [$box xMax] > $x - $half && [$box xMin] < $x + $half
           && [$box yMax] > $y - $row_height && [$box yMin] < $y + $row_height } {
        incr freed [[$filler getMaster] getWidth]
        incr ::fillers_removed
        odb::dbInst_destroy $filler
      }
    }
    set half [expr { 2 * $half }]
  }
}

# Legalization of the new cells alone
# Every other instance is locked while the placer runs, and gets its own
# status back after it, so that only the new cells can move.
proc place_new_cells { cells } {
  set names [dict create]
  foreach inst $cells {
    dict set names [$inst getName] 1
  }
  set status [dict create]
  foreach inst [$::block getInsts] {
    if { [dict exists $names [$inst getName]] } {
      $inst setPlacementStatus PLACED
      continue
    }
    dict set status $inst [$inst getPlacementStatus]
    if { [$inst isPlaced] && ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for { inst placement } $status {
    $inst setPlacementStatus $placement
  }
  foreach inst $cells {
    utl::info FLW 1103 "[plain_name $inst] ([[$inst getMaster] getName]) placed at [microns [center_of $inst]]."
  }
}
