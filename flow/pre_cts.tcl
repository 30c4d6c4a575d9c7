# Test clock off the trees
# The clock muxes at the roots of the adc_clk and host_clk trees take core_clk
# on their test input. The tree builder follows that input and balances both
# domains into the core_clk tree, which delays all three. The test inputs are
# left open while the trees are built and joined to the core_clk tree after.
# Each mux goes to the core edge next to its own clock pad, where its tree
# starts in functional use.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc pad_output_net { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if { $output != "NULL" } {
      return $output
    }
  }
  utl::error FLW 980 "Port $port reaches no input pad."
}
set core_pad_net [[pad_output_net $block core_clk] getNet]
set ::test_clock_pins {}
foreach iterm [$core_pad_net getITerms] {
  set mux [$iterm getInst]
  if { ![regexp {u_(adc|host)_clock_mux} [$mux getName] -> domain] || ![$iterm isInputSignal] } {
    continue
  }
  lappend ::test_clock_pins [list [$mux getName] [[$iterm getMTerm] getName]]
  $iterm disconnect

  lassign [[pad_output_net $block ${domain}_clk] getAvgXY] found x y
  set margin [ord::microns_to_dbu 5.0]
  set x [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin - [[$mux getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
}
if { [llength $::test_clock_pins] != 2 } {
  utl::error FLW 979 "Found [llength $::test_clock_pins] clock mux inputs on [$core_pad_net getName], expected 2."
}
set ::core_pad_net_name [$core_pad_net getName]

# Spare flip-flops off the trees
# The tree builder balances every sink of a root against the slowest branch,
# and the spare flip-flops are the sinks that change with the island set, so
# each island set gave a different tree. Their clock pins stay open while the
# trees are built, and post_cts.tcl joins each one to its own tree after.
set ::spare_clock_roots {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_.*_ff$} [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] == "NULL" } {
    utl::error FLW 1008 "[$inst getName]/CLK is open before the clock trees."
  }
  lappend ::spare_clock_roots [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 1009 "[llength $::spare_clock_roots] spare flip-flops are kept off the clock trees."

# Clock gates beside their registers, legalized with the readout cells below
source [file join [file dirname [info script]] clock_gate_place.tcl]

# Readout outputs at their pads, before the tree is built round them
source [file join [file dirname [info script]] readout_place.tcl]

# Clock muxes held beside their pads
# The tree step moved the host_clk mux 500 to 760 um away from its pad, and
# the readout's clock, which starts at the mux, ran that far back to the
# pads. Legalized beside their pads by now, both muxes are fixed there.
foreach pin $::test_clock_pins {
  [$block findInst [lindex $pin 0]] setPlacementStatus FIRM
}

# SRAM clock pins tapped early

# Each SRAM clock pin is built ahead of the registers by the macro's internal
# clock delay at the slow corner, which its Liberty gives as the hold time of
# the data pins. The tree builder turns these pin latencies into skew and
# then drops them.
set internal_delay {
  RM_IHPSG13_1P_1024x64_c2_bm_bist 1.05
  RM_IHPSG13_1P_512x32_c2_bm_bist 0.91
}
set tapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $internal_delay $master] } {
    continue
  }
  foreach pin_name { A_CLK B_CLK } {
    if { [$inst findITerm $pin_name] == "NULL" } {
      continue
    }
    set_clock_latency -[dict get $internal_delay $master] [get_pins [$inst getName]/$pin_name]
    incr tapped
  }
}
utl::info FLW 971 "$tapped SRAM clock pins are tapped early."

if { $::env(CLOCK_TRUNK) } {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
