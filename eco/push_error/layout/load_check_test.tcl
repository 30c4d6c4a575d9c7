# Push error ECO: the load check must stop on a net made full
#
# The plan runs once on release 2.0's database as it is. Then the load
# enable that the mux's select takes, a net without branches, is filled to
# the fanout limit with inputs of other islands' spare gates, and the plan
# must stop before any edit with the message of a full net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] plan.tcl]

set filler_pins {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z]+[0-9]+)_(nand|nor)$} [$inst getName] -> other kind] && $other ne $island } {
    lappend filler_pins {*}[signal_inputs $inst]
  }
}
set loads [llength [loads_of $enable]]
foreach iterm $filler_pins {
  if { $loads >= $::max_fanout } {
    break
  }
  [$iterm getInst] setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $enable
  incr loads
}
utl::info FLW 2160 "[$enable getName] made full with [llength [loads_of $enable]] loads."

if { ![catch { source [file join [file dirname [info script]] plan.tcl] } message] } {
  utl::error FLW 2161 "The plan went on with [$enable getName] full."
}
# The message itself is in the log above; the error carries its id.
if { $message ne "FLW-2111" } {
  utl::error FLW 2162 "The plan stopped, but not on the full net: $message"
}
utl::info FLW 2163 "The load check stopped as it must: $message"
