# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band [ord::microns_to_dbu 60.0]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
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

# Root of a clock pin and its sense: up through buffers, inverters and clock
# gates to the pad or the clock mux that starts the tree, counting inversions.
proc clock_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    if { [string match PAD* [[$inst getMaster] getType]] } {
      return [list [$net getName] $inverted]
    }
    set gate_clock [$inst findITerm CLK]
    if { [$inst findITerm GCLK] != "NULL" && $gate_clock != "NULL" } {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] == 1 && ![[$inst getMaster] isBlock] } {
      if { [string match sg13g2_inv_* [[$inst getMaster] getName]] } {
        set inverted [expr { !$inverted }]
      }
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list [$inst getName] $inverted]
  }
  utl::error FLW 951 "Clock tree of [$net getName] is deeper than 64 cells."
}

# Core-side net of an input pad
proc pad_core_net { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if { $core_side != "NULL" } {
      return [$core_side getNet]
    }
  }
  utl::error FLW 952 "Port $port reaches no input pad."
}

# Scan flip-flops and their clock trees
# Hooks run inside a procedure: the tables that procedures share are global.
set ::flop_root [dict create]
set flops {}
set root_of_net [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![dict exists $root_of_net [$clock_net getName]] } {
    dict set root_of_net [$clock_net getName] [clock_root $clock_net]
  }
  lassign [dict get $root_of_net [$clock_net getName]] root falling
  lassign [$inst getLocation] x y
  lappend flops [list $inst $root $x $y $falling]
  dict set ::flop_root [$inst getName] $root
}

# A synchronizer's first stage takes its data straight from a flip-flop on
# another clock tree. No chain may end on one.
proc first_stage { inst } {
  global flop_root
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return 0
    }
    set source [$driver getInst]
    if { [dict exists $flop_root [$source getName]] } {
      return [expr { [dict get $flop_root [$source getName]] ne [dict get $flop_root [$inst getName]] }]
    }
    set inputs [signal_inputs $source]
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Trees in chain order: the core tree, then the others by the port that
# feeds them, so that each tree forms one run and the host link comes last.
set roots [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
proc root_rank { block root } {
  set core_net [pad_core_net $block core_clk]
  if { $root == [$core_net getName] } {
    return 0
  }
  set inst [$block findInst $root]
  if { $inst != "NULL" } {
    foreach iterm [signal_inputs $inst] {
      foreach port { adc_clk host_clk } rank { 1 2 } {
        if { [[$iterm getNet] getName] == [[pad_core_net $block $port] getName] } {
          return $rank
        }
      }
    }
  }
  return 3
}
foreach root $roots {
  dict set rank_of $root [root_rank $block $root]
}
# Within a tree the falling-edge flip-flops come first: one that followed a
# rising-edge flip-flop would take the bit that this one took at the rising
# edge of the same shift cycle, and the chain would lose a bit.
set ordered {}
foreach flop $flops {
  lassign $flop inst root x y falling
  # Serpentine through bands of rows, east in one band and west in the next
  set row [expr { $y / $band }]
  set along [expr { $row % 2 ? -$x : $x }]
  lappend ordered [list [dict get $rank_of $root] [expr { $falling ? 0 : 1 }] $row $along $flop]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
  [lsort -integer -index 3 $ordered]]]]
set ordered [lmap item $ordered { lindex $item 4 }]
utl::info FLW 957 "[llength [lsearch -all -index 4 $flops 1]] scan flip-flops take the falling edge."


# Equal lengths
set total [llength $ordered]
if { $total < $chain_count } {
  utl::error FLW 953 "$total scan flip-flops for $chain_count chains."
}
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr { ($chain + 1) * $total / $chain_count }]
  set members [lrange $ordered $start [expr { $end - 1 }]]
  # Move a synchronizer's first stage off the end of the chain
  if { [first_stage [lindex $members end 0]] } {
    set index [expr { [llength $members] - 1 }]
    while { $index >= 0 && [first_stage [lindex $members $index 0]] } {
      incr index -1
    }
    if { $index < 0 } {
      utl::error FLW 956 "Chain $chain holds only synchronizer first stages."
    }
    set last [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $last
  }
  lappend chains $members
  set start $end
}

# Lockup latch between trees: transparent while the launching clock is low,
# so the data holds over the capturing edge of the later tree.
set ::lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set ::tie_master [$db findMaster sg13g2_tiehi]
proc add_lockup { block chain index from_inst } {
  global lockup_master tie_master
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_${index}]
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_${index}]
  set tie_net [odb::dbNet_create $block scan_lockup_tie_net_${chain}_${index}]
  set out_net [odb::dbNet_create $block scan_lockup_net_${chain}_${index}]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [[$from_inst findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm Q] connect $out_net
  lassign [$from_inst getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $out_net
}

# Stitch: cmd_data[i] pad to the chain, the last Q to the scan_out loads
set chain 0
foreach members $chains {
  set scan_in [pad_core_net $block "cmd_data\[$chain\]"]
  set previous_net $scan_in
  set previous_root ""
  set lockups 0
  set index 0
  foreach flop $members {
    lassign $flop inst root
    if { $previous_root ne "" && $root ne $previous_root } {
      set previous_net [add_lockup $block $chain $index $previous_inst]
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $previous_net
    set q_net [[$inst findITerm Q] getNet]
    if { $q_net == "NULL" } {
      set q_net [odb::dbNet_create $block scan_q_${chain}_${index}]
      [$inst findITerm Q] connect $q_net
    }
    set previous_net $q_net
    set previous_root $root
    set previous_inst $inst
    incr index
  }

  set loads [odb::dbStringProperty_find $block scan_out_$chain]
  if { $loads == "NULL" } {
    utl::error FLW 954 "No scan_out loads were noted for chain $chain."
  }
  foreach { load_inst pin } [$loads getValue] {
    set iterm [[$block findInst $load_inst] findITerm $pin]
    set tie_net [$iterm getNet]
    $iterm disconnect
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    $iterm connect $previous_net
  }
  utl::info FLW 955 "Chain $chain: [llength $members] flip-flops, $lockups lockup latches, from [$scan_in getName] to [[lindex $members end 0] getName]."
  incr chain
}

global_connect
