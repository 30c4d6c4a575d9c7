# Picture of the placed design
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

save_image -width 1600 $::env(FLOW_PICTURE)
