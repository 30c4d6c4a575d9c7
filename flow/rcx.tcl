# Extraction of a routed DEF as sign-off extracts it

source [file join [file dirname [info script]] cut_resistance.tcl]
foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

set tech [ord::get_db_tech]
dict for { cut ohms } [tech_lef_cut_ohms [lindex $::env(RCX_LEFS) 0]] {
  [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
