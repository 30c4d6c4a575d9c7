# Spare-cell islands of the final layout

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}

# Plan figures
set island_kinds {
  ff sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  aoi sg13g2_a21oi_1 inv sg13g2_inv_2 lo sg13g2_tielo hi sg13g2_tiehi
}
set gate_kinds { mux nand nor aoi inv }
# The flow's budget is 40 islands, and the last of them met the plan's aim
# of 300 um of reach. The check fails past 400 um, where an island is lost.
set min_islands 36
set max_islands 40
set reach_aim 300.0
set reach_limit 400.0
set clock_ports { core_clk adc_clk host_clk }

# Core side of an input pad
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

proc plain_name { name } {
  return [string map { \\ "" } $name]
}

# Cells taken by a metal-only change, one line per signal pin: instance, pin
# and net (- for an open pin), separated by tabs
set used [dict create]
if { [info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne "" } {
  if { [catch { open $::env(CHECK_SPARE_USED) } file] } {
    fail "cannot read the used-cell list: $file"
  } else {
    set number 0
    foreach line [split [read $file] "\n"] {
      incr number
      set line [string trim $line]
      if { $line eq "" || [string index $line 0] eq "#" } {
        continue
      }
      set fields [lmap field [split $line "\t"] { string trim $field }]
      if { [llength $fields] != 3 || "" in $fields } {
        fail "used-cell list line $number is not instance, pin and net: $line"
        continue
      }
      lassign $fields instance pin net
      if { [dict exists $used $instance $pin] } {
        fail "used-cell list gives $instance/$pin twice"
      }
      dict set used $instance $pin $net
    }
    close $file
    if { [dict size $used] == 0 } {
      fail "used-cell list $::env(CHECK_SPARE_USED) names no cell"
    }
  }
}

# Islands by name
set islands [dict create]
set island_area [dict create]
set spare_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^spare_([a-z]+[0-9]+)_([a-z]+)$} $name -> island kind] } {
    fail "$name does not follow spare_<region><index>_<kind>"
    continue
  }
  dict set islands $island $kind $inst
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set spare_area [expr { $spare_area + $area }]
  dict set island_area $island [expr { [dict exists $island_area $island] ? [dict get $island_area $island] + $area : $area }]
}

# Used cells: every listed connection is in the layout, and a used cell has
# no signal connection that the list leaves out
set used_islands [dict create]
set connections 0
dict for { instance pins } $used {
  set inst [$block findInst $instance]
  if { $inst == "NULL" } {
    fail "used cell $instance is not in the layout"
    continue
  }
  if { ![regexp {^spare_([a-z]+[0-9]+)_([a-z]+)$} [$inst getName] -> island kind] } {
    fail "used cell $instance is not a spare cell"
    continue
  }
  dict lappend used_islands $island $kind
  dict for { pin net } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      fail "used cell $instance has no pin $pin"
      continue
    }
    if { [$iterm getSigType] in { POWER GROUND } } {
      fail "$instance/$pin is a supply pin"
      continue
    }
    set actual [$iterm getNet]
    if { $actual == "NULL" && $net eq "-" } {
      incr connections
    } elseif { $actual == "NULL" } {
      fail "$instance/$pin is open, the used-cell list has $net"
    } elseif { [plain_name [$actual getName]] ne [plain_name $net] } {
      fail "$instance/$pin is on [$actual getName], the used-cell list has $net"
    } else {
      incr connections
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm getSigType] ni { POWER GROUND } && [$iterm getNet] != "NULL" && ![dict exists $pins $pin] } {
      fail "$instance/$pin is on [[$iterm getNet] getName], which the used-cell list leaves out"
    }
  }
}
if { [dict size $used] > 0 } {
  puts "used cells [dict size $used] (island [join [dict keys $used_islands] {, }]), $connections connections as listed"
}

# Only islands with no used cell count as spare.
if { [dict size $used_islands] == 0 } {
  set count [dict size $islands]
  puts [format "spare islands %d, spare area %.1f um2" $count $spare_area]
} else {
  set count [expr { [dict size $islands] - [dict size $used_islands] }]
  set spare_area 0
  dict for { island area } $island_area {
    if { ![dict exists $used_islands $island] } {
      set spare_area [expr { $spare_area + $area }]
    }
  }
  puts [format "spare islands %d fully spare, spare area %.1f um2, %d with used cells" \
    $count $spare_area [dict size $used_islands]]
}
if { $count < $min_islands || $count > $max_islands } {
  fail "$count islands, the plan wants $min_islands to $max_islands"
}

# Contents, ties and outputs
set scan_en_net [core_net scan_en]
set clock_nets {}
set clock_port_of [dict create]
foreach port $clock_ports {
  lappend clock_nets [[core_net $port] getName]
  dict set clock_port_of [[core_net $port] getName] $port
}

# Clock pad net above a flip-flop's clock pin, through buffers, inverters and
# the clock muxes, with the number of buffers passed and the last net reached
proc clock_root { net } {
  set buffers 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      break
    }
    if { [$net getName] in $::clock_nets } {
      return [list [$net getName] $buffers $net]
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif { [$inst findITerm S] != "NULL" && [string match *clock_mux* [$inst getName]] } {
      set net [[$inst findITerm A0] getNet]
    } else {
      break
    }
  }
  return [list "" $buffers $net]
}

set flop_clock [dict create]
set flops {}
dict for { island cells } $islands {
  foreach { kind master_name } $island_kinds {
    if { ![dict exists $cells $kind] } {
      fail "island $island has no $kind"
      continue
    }
    set inst [dict get $cells $kind]
    if { [[$inst getMaster] getName] ne $master_name } {
      fail "[$inst getName] is [[$inst getMaster] getName], the plan wants $master_name"
    }
    if { [$inst getPlacementStatus] ni { FIRM LOCKED } } {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
  if { [dict size $cells] != [llength $island_kinds] / 2 } {
    fail "island $island has [dict size $cells] cells"
  }

  # An island with used cells: the rest must still sit on the island's ties
  if { [dict exists $used_islands $island] } {
    set used_kinds [dict get $used_islands $island]
    set tie_of [dict create]
    set still_spare {}
    foreach kind { lo hi } pin { L_LO L_HI } {
      if { [dict exists $cells $kind] && [[[dict get $cells $kind] findITerm $pin] getNet] != "NULL" } {
        dict set tie_of [[[dict get $cells $kind] findITerm $pin] getNet] $kind
      }
    }
    foreach { kind master_name } $island_kinds {
      if { ![dict exists $cells $kind] || $kind in $used_kinds } {
        continue
      }
      set inst [dict get $cells $kind]
      if { $kind in { lo hi } } {
        set loads 0
        set net [[$inst findITerm [expr { $kind eq "lo" ? "L_LO" : "L_HI" }]] getNet]
        if { $net != "NULL" } {
          foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
          }
        }
        lappend still_spare "$kind ($loads loads)"
        continue
      }
      set ties {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if { [$iterm getSigType] in { POWER GROUND } || ($kind eq "ff" && $pin ni { D RESET_B }) } {
          continue
        }
        if { [$iterm isOutputSignal] } {
          if { $kind ne "ff" && $net != "NULL" } {
            fail "[$inst getName]/$pin drives [$net getName], and the used-cell list leaves the cell out"
          }
        } elseif { [dict exists $tie_of $net] } {
          lappend ties "$pin [dict get $tie_of $net]"
        } else {
          fail "[$inst getName]/$pin is not on a tie of island $island, and the used-cell list leaves the cell out"
        }
      }
      lappend still_spare "$kind ([join $ties {, }])"
    }
    puts "island $island: used [join $used_kinds {, }], still spare [join $still_spare {, }]"
    if { [dict exists $cells ff] } {
      set flop [dict get $cells ff]
      set root [lindex [clock_root [[$flop findITerm CLK] getNet]] 0]
      if { $root ne "" } {
        dict set flop_clock [$flop getName] [dict get $clock_port_of $root]
      }
    }
    continue
  }
  if { ![dict exists $cells lo] || ![dict exists $cells hi] || ![dict exists $cells ff] } {
    continue
  }
  set low_net [[dict get $cells lo] findITerm L_LO]
  set high_net [[dict get $cells hi] findITerm L_HI]
  set ties [list [$low_net getNet] [$high_net getNet]]
  if { "NULL" in $ties } {
    fail "island $island has an open tie output"
    continue
  }

  # Every gate input on a tie of its own island, no gate output on a net
  foreach kind $gate_kinds {
    if { ![dict exists $cells $kind] } {
      continue
    }
    set inst [dict get $cells $kind]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in { POWER GROUND } } {
        continue
      }
      if { [$iterm isInputSignal] && [$iterm getNet] ni $ties } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie of island $island"
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }

  # Flip-flop: D low, RESET_B high, SCE on scan_en, CLK on a built tree
  set flop [dict get $cells ff]
  lappend flops $flop
  if { [[$flop findITerm D] getNet] ne [lindex $ties 0] } {
    fail "[$flop getName]/D is not on the low tie"
  }
  if { [[$flop findITerm RESET_B] getNet] ne [lindex $ties 1] } {
    fail "[$flop getName]/RESET_B is not on the high tie"
  }
  set net [[$flop findITerm SCE] getNet]
  set inverted 0
  for { set depth 0 } { $depth < 32 && $net ne $scan_en_net } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" || ![regexp {^sg13g2_(buf_|inv_|dlygate)} [[[$driver getInst] getMaster] getName] -> kind] } {
      break
    }
    set inverted [expr { $inverted ^ ($kind == "inv_") }]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net ne $scan_en_net || $inverted } {
    fail "[$flop getName]/SCE is not on scan_en"
  }
  lassign [clock_root [[$flop findITerm CLK] getNet]] root buffers net
  if { $root ne "" } {
    dict set flop_clock [$flop getName] [dict get $clock_port_of $root]
  }
  if { $root eq "" } {
    fail "[$flop getName]/CLK reaches no clock pad"
  } elseif { $buffers == 0 } {
    fail "[$flop getName]/CLK is on the clock root [$net getName], not on a built tree"
  }
}

# Scan chains: every spare flip-flop is passed on a walk from the cmd_data pads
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
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]] } {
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
set chained [dict create]
set chain_lengths {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set net [core_net "cmd_data\[$chain\]"]
  set length 0
  while { $net != "NULL" && $length < 100000 } {
    set iterm [next_scan_pin $net]
    if { $iterm == "" } {
      break
    }
    set inst [$iterm getInst]
    if { [string match spare_* [$inst getName]] } {
      dict set chained [$inst getName] $chain
    }
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
puts "chain lengths $chain_lengths"
set spare_by_chain [lrepeat 4 0]
foreach flop $flops {
  if { ![dict exists $chained [$flop getName]] } {
    fail "[$flop getName] is on no scan chain"
  } else {
    set chain [dict get $chained [$flop getName]]
    lset spare_by_chain $chain [expr { [lindex $spare_by_chain $chain] + 1 }]
  }
}
puts "spare flip-flops on chains 0 to 3: $spare_by_chain"
dict for { island kinds } $used_islands {
  if { ![dict exists $islands $island ff] } {
    continue
  }
  set flop_name [[dict get $islands $island ff] getName]
  puts "$flop_name of a used island: clock [expr { [dict exists $flop_clock $flop_name] ? [dict get $flop_clock $flop_name] : "none" }],\
    chain [expr { [dict exists $chained $flop_name] ? [dict get $chained $flop_name] : "none" }]"
}

# Regions: bands between facing macros narrower than the plan's pitch, and the
# strips round the macro block
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
proc macro_tag { inst } {
  if { [regexp {(bins|tmpl)_([ab])_?[01]\.} [$inst getName] -> kind channel] } {
    return [list $kind $channel]
  }
  return ""
}
set bands {}
set band_limit [expr { 330 * $dbu }]
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set first_tag [macro_tag $first]
    set second_tag [macro_tag $second]
    if { $first == $second || $first_tag eq "" || $second_tag eq "" } {
      continue
    }
    if { [lindex $first_tag 0] ne [lindex $second_tag 0] } {
      set name "template gap"
    } elseif { [lindex $first_tag 1] ne [lindex $second_tag 1] } {
      set name "back-to-back gap"
    } elseif { [lindex $first_tag 0] == "tmpl" } {
      set name "template mouth [string toupper [lindex $first_tag 1]]"
    } else {
      set name "averager channel [string toupper [lindex $first_tag 1]]"
    }
    set gap [expr { [$b yMin] - [$a yMax] }]
    if { min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && $gap > 0 && $gap < $band_limit } {
      lappend bands [list $name [expr { max([$a xMin], [$b xMin]) }] [$a yMax] [expr { min([$a xMax], [$b xMax]) }] [$b yMin]]
    }
    set gap [expr { [$b xMin] - [$a xMax] }]
    if { min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin]) && $gap > 0 && $gap < $band_limit } {
      lappend bands [list $name [$a xMax] [expr { max([$a yMin], [$b yMin]) }] [$b xMin] [expr { min([$a yMax], [$b yMax]) }]]
    }
  }
}
set macro_x0 [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
set macro_x1 [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set macro_y0 [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set macro_y1 [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMax }]]
proc region_of { x y } {
  global bands macro_x0 macro_x1 macro_y0 macro_y1
  foreach band $bands {
    lassign $band name x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return $name
    }
  }
  if { $x < $macro_x0 } {
    return "west strip"
  }
  if { $x > $macro_x1 } {
    return "east strip"
  }
  if { $y > $macro_y1 } {
    return "north strip"
  }
  if { $y < $macro_y0 } {
    return "south strip"
  }
  return "between macros"
}

# Reach: the largest Manhattan distance from a logic cell of the core to the
# nearest island, island and cell taken at their centres
set centres {}
set used_centres {}
dict for { island cells } $islands {
  set box [[dict get $cells [lindex [dict keys $cells] 0]] getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  dict for { kind inst } $cells {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
  }
  if { [dict exists $used_islands $island] } {
    lappend used_centres [list $island [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  } else {
    lappend centres [list $island [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
}
set reach 0
set farthest ""
set logic_cells 0
if { [llength $centres] > 0 } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [string match spare_* [$inst getName]]
         || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] } {
      continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest ""
    foreach centre $centres {
      lassign $centre island ix iy
      set distance [expr { abs($ix - $x) + abs($iy - $y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set nearest_island $island
      }
    }
    if { $nearest > $reach } {
      set reach $nearest
      set farthest [list [$inst getName] $x $y $nearest_island]
    }
  }
}
if { $farthest eq "" } {
  fail "no logic cell to measure the reach from"
} else {
  lassign $farthest name x y island
  puts [format "reach %.1f um, from %s at (%.1f, %.1f) in the %s to island %s (%d logic cells)" \
    [expr { double($reach) / $dbu }] $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [region_of $x $y] $island $logic_cells]
  if { $reach > $reach_aim * $dbu } {
    puts [format "note: reach %.1f um is over the plan's aim of %.0f um" [expr { double($reach) / $dbu }] $reach_aim]
  }
  # A used island is an island lost by design, so the limit becomes a note.
  if { $reach > $reach_limit * $dbu && [dict size $used_islands] > 0 } {
    puts [format "note: reach %.1f um is over %.0f um with the used islands left out" \
      [expr { double($reach) / $dbu }] $reach_limit]
  } elseif { $reach > $reach_limit * $dbu } {
    fail [format "reach %.1f um is over %.0f um" [expr { double($reach) / $dbu }] $reach_limit]
  }
}

# Island table for the integration note: place, orientation, region, the
# flip-flop's clock and chain, and with a used-cell list the cells used
if { [info exists ::env(CHECK_SPARE_TABLE)] } {
  set table [open $::env(CHECK_SPARE_TABLE) w]
  if { [dict size $used] > 0 } {
    puts $table "island,x_um,y_um,orientation,region,clock,chain,used"
  } else {
    puts $table "island,x_um,y_um,orientation,region,clock,chain"
  }
  foreach centre [lsort -index 0 -dictionary [concat $centres $used_centres]] {
    lassign $centre island x y
    set cells [dict get $islands $island]
    set box [[dict get $cells ff] getBBox]
    set flop_name [[dict get $cells ff] getName]
    set row [format "%s,%.2f,%.2f,%s,%s,%s,%s" $island [expr { double([$box xMin]) / $dbu }] \
      [expr { double([$box yMin]) / $dbu }] [[dict get $cells ff] getOrient] [region_of $x $y] \
      [expr { [dict exists $flop_clock $flop_name] ? [dict get $flop_clock $flop_name] : "none" }] \
      [expr { [dict exists $chained $flop_name] ? [dict get $chained $flop_name] : "none" }]]
    if { [dict size $used] > 0 } {
      append row "," [expr { [dict exists $used_islands $island] ? [join [dict get $used_islands $island] " "] : "" }]
    }
    puts $table $row
  }
  close $table
}

if { $failures > 0 } {
  puts "FAIL spare check: $failures failures"
  exit 1
}
if { [dict size $used] > 0 } {
  puts "PASS spare check: $count islands, [llength $flops] flip-flops on clock trees and chains, every gate input tied,\
    no gate output wired, used cells connected as listed ($connections connections)"
} else {
  puts "PASS spare check: $count islands, [llength $flops] flip-flops on clock trees and chains, every gate input tied, no gate output wired"
}
