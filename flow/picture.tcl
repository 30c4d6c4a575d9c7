# Picture of a placed or routed design
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Display options as name and value pairs, such as the supply nets hidden
set options {}
if { [info exists ::env(FLOW_PICTURE_HIDE)] } {
  foreach group $::env(FLOW_PICTURE_HIDE) {
    lappend options -display_option [list $group false]
  }
}
save_image -width 1600 {*}$options $::env(FLOW_PICTURE)
