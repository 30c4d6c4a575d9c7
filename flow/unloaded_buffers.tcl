# Buffers and inverters that drive nothing, from the given nets upwards

proc remove_unloaded_buffers { nets } {
  set removed {}
  set nets [lsort -unique $nets]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers $iterm
        } else {
          incr loads
        }
      }
      if { $loads > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1 } {
        continue
      }
      set buffer [[lindex $drivers 0] getInst]
      set input [$buffer findITerm A]
      if { ![[$buffer getMaster] isCore] || [llength [[$buffer getMaster] getMTerms]] > 4 || $input == "NULL" } {
        continue
      }

      # The net above may be left without a load in turn
      set above [$input getNet]
      lappend removed [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if { $above != "NULL" } {
        lappend next $above
      }
    }
    set nets [lsort -unique $next]
  }
  return $removed
}
