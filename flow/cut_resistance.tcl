# Resistance of each cut layer as the technology LEF gives it, in ohms

proc tech_lef_cut_ohms { lef_file } {
  set lef [open $lef_file]
  set layer ""
  set cut_ohms [dict create]
  while { [gets $lef line] >= 0 } {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      dict set cut_ohms $layer ""
    } elseif { [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
               && [dict exists $cut_ohms $layer] } {
      dict set cut_ohms $layer $ohms
    } elseif { [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer } {
      set layer ""
    }
  }
  close $lef
  dict for { layer ohms } $cut_ohms {
    if { $ohms eq "" } {
      error "The technology LEF gives no resistance for $layer."
    }
  }
  if { [dict size $cut_ohms] == 0 } {
    error "No cut layer in $lef_file."
  }
  return $cut_ohms
}
