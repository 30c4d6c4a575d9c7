# Layer parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# Cut resistance from the technology LEF
# The platform sets every cut to a tenth of the technology LEF's value, which
# made our extracted nets 4.4 times less resistive than sign-off's. The cuts
# get the LEF's figure back, as sign-off's extraction has them.
source [file join [file dirname [info script]] cut_resistance.tcl]
dict for { cut ohms } [tech_lef_cut_ohms $::env(TECH_LEF)] {
  if { $cut ne "Cont" } {
    set_layer_rc -via $cut -resistance [expr { $ohms / 1000.0 }]
  }
}
