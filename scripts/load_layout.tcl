# Layout views for the sign-off scripts

proc check_fail { message } {
  puts "FAIL $message"
  exit 1
}

proc need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    check_fail "$what: cannot read '$path'"
  }
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# LEFs and the DEF
proc load_layout { } {
  if { [env_or CHECK_LEFS ""] eq "" } {
    check_fail "no LEFs given (CHECK_LEFS)"
  }
  foreach lef $::env(CHECK_LEFS) {
    need_file $lef "LEF"
  }
  set def [env_or CHECK_DEF ""]
  need_file $def "DEF"
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $def
  puts "layout $def"
  return [ord::get_db_block]
}

# Liberty of each corner, then the layout
proc load_timing { corners } {
  foreach corner $corners {
    set libraries [env_or CHECK_LIBS_$corner ""]
    if { $libraries eq "" } {
      check_fail "no Liberty given for corner $corner (CHECK_LIBS_$corner)"
    }
    foreach library $libraries {
      need_file $library "Liberty of corner $corner"
    }
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(CHECK_LIBS_$corner) {
      read_liberty -corner $corner $library
    }
  }
  load_layout
}

# Each corner reads its SPEF from CHECK_SPEF_<corner>. CHECK_PARASITICS set
# to placement estimates the wires instead, which serves only before routing.
proc load_parasitics { corners } {
  if { [env_or CHECK_PARASITICS spef] eq "placement" } {
    need_file [env_or CHECK_RC_TCL ""] "layer resistance and capacitance"
    source $::env(CHECK_RC_TCL)
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
    return
  }
  foreach corner $corners {
    set spef [env_or CHECK_SPEF_$corner ""]
    need_file $spef "SPEF of corner $corner"
    read_spef -corner $corner $spef
    puts "parasitics $corner $spef"
  }
}

# SDC of a mode, with the clock trees taken as built
proc load_mode { sdc } {
  need_file $sdc "constraints"
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
