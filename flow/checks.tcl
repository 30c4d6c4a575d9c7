# Stage gate: constraints, macros and supplies

read_db $::env(FLOW_DB)
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# Each object query of the constraint files is watched. An empty answer
# without -quiet is a constraint that names an object the design lacks.
set unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins } {
  rename $command checked_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

set sdc_files $::env(FLOW_SDC_FILES)
read_sdc [lindex $sdc_files 0]
foreach query $unmatched {
  lappend failures "[lindex $sdc_files 0]: $query matches nothing"
}

# Unconstrained endpoints, unclocked registers and loops under the flow's
# own constraints
if { ![check_setup -verbose] } {
  lappend failures "check_setup reports unconstrained or unclocked timing under [lindex $sdc_files 0]"
}

foreach sdc [lrange $sdc_files 1 end] {
  set unmatched {}
  read_sdc $sdc
  foreach query $unmatched {
    lappend failures "$sdc: $query matches nothing"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid,
# apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $macros] == 0 } {
  lappend failures "the design has no macros"
}

# Supplies: every supply pin on a net, and each core net one grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] == "NULL" } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_pins > 0 } {
  lappend failures "$open_pins supply pins are on no net"
}
# Before legalization the cells are off their rails, so only the grid
# itself is checked.
set grid_only [expr { $::env(FLOW_LEGAL) ? {} : {-floorplanning} }]
foreach net_name { VDD VSS } {
  if { [catch { check_power_grid -net $net_name {*}$grid_only } message] } {
    lappend failures "supply net $net_name: $message"
  }
}

foreach failure $failures {
  utl::warn FLW 961 $failure
}
if { [llength $failures] > 0 } {
  utl::error FLW 962 "[llength $failures] stage checks failed on [file tail $::env(FLOW_DB)]."
}
utl::info FLW 963 "Stage checks passed on [file tail $::env(FLOW_DB)]: constraints, [llength $macros] macros, supplies."
