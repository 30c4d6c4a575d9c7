# Where the SRAM read registers and each lane's LMS registers sit
# Figures for the floorplan's aims: the read registers at their macro's data
# pins with nothing else on the read nets, and each lane's LMS update beside
# its canceller. Only registers keep their RTL names, so the lanes are
# compared by their registers' centroids.

source [file join [file dirname [info script]] load_layout.tcl]

set block [load_layout]
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Read registers
set found 0
set others 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set distances {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set px [expr { ([$pin xMin] + [$pin xMax]) / 2.0 }]
    set py [expr { ([$pin yMin] + [$pin yMax]) / 2.0 }]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if { $inst == $macro } {
        continue
      }
      if { ![string match *read_data_q* [$inst getName]] } {
        puts "other load [$inst getName] ([[$inst getMaster] getName]) on [[$iterm getNet] getName]"
        incr others
        continue
      }
      lassign [centre $inst] x y
      lappend distances [ord::dbu_to_microns [expr { round(abs($x - $px) + abs($y - $py)) }]]
    }
  }
  if { [llength $distances] == 0 } {
    check_fail "[$macro getName]: no read register on its data pins"
  }
  incr found [llength $distances]
  set total 0.0
  foreach distance $distances {
    set total [expr { $total + $distance }]
  }
  puts [format "%-26s %2d read registers, %.1f um from their pins on average, %.1f um at most" [$macro getName] \
    [llength $distances] [expr { $total / [llength $distances] }] [tcl::mathfunc::max {*}$distances]]
}
puts "read registers $found, other loads on the read nets $others"

# Lanes
for { set lane 0 } { $lane < 4 } { incr lane } {
  foreach part { u_lms u_canceller } {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$block getInsts] {
      if { [string first "u_core.gen_lane\[$lane\].$part." [string map {"\\" ""} [$inst getName]]] != 0 } {
        continue
      }
      lassign [centre $inst] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      incr count
    }
    if { $count == 0 } {
      check_fail "lane $lane: no registers of $part"
    }
    set place($part) [list [ord::dbu_to_microns [expr { round($sx / $count) }]] [ord::dbu_to_microns [expr { round($sy / $count) }]] $count]
  }
  lassign $place(u_lms) lx ly lcount
  lassign $place(u_canceller) cx cy ccount
  puts [format "lane %d: LMS %d registers at (%.0f, %.0f), canceller %d at (%.0f, %.0f), %.0f um apart" \
    $lane $lcount $lx $ly $ccount $cx $cy [expr { abs($lx - $cx) + abs($ly - $cy) }]]
}
