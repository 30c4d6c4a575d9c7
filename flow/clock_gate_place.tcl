# Clock gates beside their registers
# A gate left where the placer put it can stand far from the registers that
# it clocks. In release 3.0 lane 3's weight gate stood 900 um from its bank,
# so its branch left the trunk early and its own subtree ran back over 1 mm
# of wire. Each gate goes to the centre of its clock pins, so that its branch
# splits from its neighbours' low in the tree and its subtree stays short.
# The enable comes from a register of the same unit, so it stays short too.
set block [ord::get_db_block]
set moved 0
set far 0
foreach gate [$block getInsts] {
  if { ![string match *lgcp* [[$gate getMaster] getName]] } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    utl::error FLW 1030 "Clock gate [$gate getName] drives nothing."
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    if { [$iterm getInst] == $gate } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if { $count == 0 } {
    utl::error FLW 1031 "Clock gate [$gate getName] clocks no pin."
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  lassign [$gate getLocation] old_x old_y
  set distance [expr { abs($x - $old_x) + abs($y - $old_y) }]
  if { $distance > [ord::microns_to_dbu 100.0] } {
    incr far
  }
  $gate setLocation [expr { $x - [[$gate getMaster] getWidth] / 2 }] $y
  $gate setPlacementStatus PLACED
  incr moved
}
utl::info FLW 1032 "$moved clock gates set at the centre of their clock pins, $far of them more than 100 um away."
