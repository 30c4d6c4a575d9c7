# Extracted wires of the routed design, one view for each corner
# Our own extraction gave 5% more capacitance than sign-off's, and port paths
# differed from sign-off by up to 139 ps. The routed design is extracted by
# sign-off's extractor (rcx.tcl) from a DEF written here. Sign-off times the
# slow corner at maximum and the fast corner at minimum RC, with the
# capacitance scaled by 1.12 and 0.88, so each corner reads its scaled copy.

set ::rcx_script [file join [file dirname [info script]] rcx.tcl]

proc extract_routed { spef } {
  set def [file rootname $spef].def
  write_def $def
  set ::env(RCX_DEF) $def
  set ::env(RCX_SPEF) $spef
  exec $::env(RCX_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::rcx_script \
    > [file rootname $spef].log 2>@1
  file delete $def

  foreach corner { slow fast } {
    set scale $::env(RCX_CAP_SCALE_[string toupper $corner])
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    set scaled 0
    while { [gets $in line] >= 0 } {
      if { !$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name] } {
        set line "*C_UNIT [expr { $unit * $scale }] $name"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if { !$scaled } {
      utl::error FLW 961 "$spef has no C_UNIT line."
    }
    read_spef -corner $corner $copy
  }
}
