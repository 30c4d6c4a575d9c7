# Procedures shared by the push error ECO steps

set ::block [ord::get_db_block]
set ::db [ord::get_db]

# Liberty's fanout limit, which every net of the kit keeps
set ::max_fanout 8

# Connections

proc driver_of { net } {
  if { $net == "NULL" } {
    return ""
  }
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

proc pin_name { iterm } {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Registers by their RTL name
# Synthesis names a flip-flop after its register with a suffix for its kind
# ($_DFF_PN0_ and the like), and the database escapes the brackets.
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
    utl::error FLW 2101 "No register $name in the database."
  }
  return [dict get $table $name]
}

proc register_q { name } {
  return [[[register $name] findITerm Q] getNet]
}

# Names and places

proc plain_name { inst } {
  return [string map { \\ "" } [$inst getName]]
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [center_of [$iterm getInst]]
  }
  return [list $x $y]
}

proc distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

proc microns { point } {
  return [format "(%.1f, %.1f)" [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

proc um { length } {
  return [format %.1f [ord::dbu_to_microns $length]]
}

# The nearest pin of a net to a point
proc net_distance { net point } {
  set best ""
  foreach iterm [$net getITerms] {
    set gap [distance [pin_point $iterm] $point]
    if { $best eq "" || $gap < $best } {
      set best $gap
    }
  }
  return $best
}

# The nets that the ECO changed, kept in the database so that each later step
# reroutes and times the same ones
proc eco_nets { } {
  set property [odb::dbStringProperty_find $::block push_error_nets]
  if { $property == "NULL" } {
    utl::error FLW 2102 "The database holds no list of the ECO's nets."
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

proc save_eco_nets { names } {
  set names [lsort -unique $names]
  set property [odb::dbStringProperty_find $::block push_error_nets]
  if { $property == "NULL" } {
    odb::dbStringProperty_create $::block push_error_nets $names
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
