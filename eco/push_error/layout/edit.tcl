# Push error ECO: one spare island rewired in metal

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 6_0_start.sdc
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]

# The island placement marked its gates and tie nets dont_touch. The mark is
# the database's, not the masks', and the rewiring needs it off.
set used [list $ff $mux $aoi $inv]
set tie_nets [list [[$lo findITerm L_LO] getNet] [[$hi findITerm L_HI] getNet]]
foreach inst $used {
  $inst setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}

# Cells, places and masters before the edit, to prove that none changed
proc cell_places { } {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

global_route -start_incremental

# Rewiring
set touched {}
set new_nets [dict create]
foreach connection $connections {
  lassign $connection inst pin kind net
  if { $kind eq "new" } {
    if { ![dict exists $new_nets $net] } {
      dict set new_nets $net [odb::dbNet_create $block $net]
    }
    set net [dict get $new_nets $net]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    if { [$old getName] eq [$net getName] } {
      continue
    }
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
  utl::info FLW 2120 "[pin_name $iterm]: [expr { $old == "NULL" ? "open" : [$old getName] }] -> [$net getName]"
}

# The high tie drives nothing now. Its net stays, without wires, so that a
# later change can take the level from it again.
set high_net [lindex $tie_nets 1]
utl::info FLW 2121 "[$high_net getName] has [llength [loads_of $high_net]] loads left."

# Each net whose pins changed loses its wires, so that the incremental
# global route and the detailed route wire it again from its pins.
set names {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
save_eco_nets $names
global_route -end_incremental
utl::info FLW 2122 "[llength $names] nets changed: [join [lsort $names] {, }]"

# No cell added, removed, moved, resized or swapped
set places_after [cell_places]
if { $places_after ne $places_before } {
  utl::error FLW 2123 "The edit changed a cell or its place."
}

# Used cells and their connections, for the spare check
set out [open $::env(RESULTS_DIR)/spare_used.txt w]
puts $out "# Spare cells used by the push error change: every signal pin and its net"
puts $out "# island $island"
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    set net [$iterm getNet]
    puts $out [join [list [$inst getName] [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "-" : [$net getName] }]] \t]
  }
}
close $out

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEP).odb
