# Scan chain ends

# The netlist ties scan_out[3:0] low in the host link, and the stitch later
# drives them from the chain ends. Tie repair in the floorplan step gives each
# load its own tie cell and net, so the loads are noted on the block first.
set block [ord::get_db_block]
set found 0
foreach net [$block getNets] {
  if { ![regexp {(^|\W)scan_out\\?\[?_?([0-9]+)\\?\]?$} [$net getName] -> - chain] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
  odb::dbStringProperty_create $block scan_out_$chain $loads
  utl::info FLW 931 "Scan output $chain: [$net getName] feeds [expr { [llength $loads] / 2 }] pins."
  incr found
}
if { $found != $::env(SCAN_CHAINS) } {
  utl::error FLW 932 "Found $found scan_out nets for $::env(SCAN_CHAINS) chains."
}
