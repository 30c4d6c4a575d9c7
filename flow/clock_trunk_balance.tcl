# Taps of the clock trunk evened out

# The tree builder balances each listed net only within itself, so taps near
# the core_clk pad came out 2.2 ns early and gated branches up to 1.0 ns late.
# Delay cells go in ahead of each early tap and gate until the latest pin
# under it is within 50 ps of the latest of its clock.
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] report_clocks.tcl]
set ::trunk_internal_delay [dict get $::macro_clock_delay slow]

# Latest clock arrival under a net, through the tree's buffers and gates
proc latest_under { net } {
  set latest 0.0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        lappend nets [[$inst findITerm X] getNet]
        continue
      }
      if { [string match sg13g2_inv* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      if { [string match *lgcp* $master] } {
        lappend nets [[$inst findITerm GCLK] getNet]
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if { ![string is double -strict $arrival] || ![string is double -strict $fall] } {
        continue
      }
      # A register behind an inverter takes the falling edge at its pin
      # from the clock's rising edge.
      if { $arrival > $fall } {
        set arrival $fall
      }
      if { [dict exists $::trunk_internal_delay $master] } {
        set arrival [expr { $arrival + [dict get $::trunk_internal_delay $master] }]
      }
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return $latest
}

# Delay cells with their rough delay at the slow corner, longest first
set steps {
  sg13g2_dlygate4sd3_1 0.70
  sg13g2_dlygate4sd2_1 0.40
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2 0.10
}
set tolerance 0.05

# Groups to even out: each flop tap, and each clock gate behind a gate tap.
# A flop tap is delayed at its own input, a gate at its clock pin.
set groups {}
foreach inst [$block getInsts] {
  if { ![regexp {^clock_tap_([a-z]+)_(.*)$} [$inst getName] -> domain rest] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { ![string match *gates $rest] } {
    lappend groups [list $domain [$inst findITerm A] $output]
    continue
  }
  # The gates may sit behind a tree of their own (adc_clk, host_clk).
  set nets [list $output]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match *lgcp* $master] } {
        lappend groups [list $domain $iterm [[$cell findITerm GCLK] getNet]]
      } elseif { [string match sg13g2_buf* $master] } {
        lappend nets [[$cell findITerm X] getNet]
      } elseif { [string match sg13g2_inv* $master] } {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
}

set added 0
for { set round 0 } { $round < 12 } { incr round } {
  estimate_parasitics -placement
  set latest [dict create]
  foreach group $groups {
    lassign $group domain input output
    dict set latest $domain $input [latest_under $output]
  }
  set changed 0
  set report {}
  dict for { domain inputs } $latest {
    set target [tcl::mathfunc::max {*}[dict values $inputs]]
    lappend report [format "%s %.3f to %.3f ns" $domain [tcl::mathfunc::min {*}[dict values $inputs]] $target]
    dict for { input arrival } $inputs {
      set short [expr { $target - $arrival }]
      set choice ""
      foreach { master delay } $steps {
        if { $short >= $tolerance && $delay <= 0.8 * $short } {
          set choice $master
          break
        }
      }
      if { $choice eq "" } {
        continue
      }

      # New cell between the pin and its feed
      set feed [$input getNet]
      set cell [odb::dbInst_create $block [$db findMaster $choice] clock_delay_$added]
      set net [odb::dbNet_create $block clock_delay_${added}_net]
      $net setSigType CLOCK
      [$cell findITerm A] connect $feed
      $input disconnect
      $input connect $net
      [$cell findITerm X] connect $net
      lassign [[$input getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr added
      incr changed
    }
  }
  utl::info FLW 992 "trunk round $round: [join $report {, }], $changed delay cells added"
  if { $changed == 0 } {
    break
  }
}
global_connect
estimate_parasitics -placement
