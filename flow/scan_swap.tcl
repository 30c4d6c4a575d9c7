# Scan flip-flops

# Each flip-flop is replaced by its scan twin by database edits, because
# scan_replace crashes on IHP once the power grid exists. The scan data pins
# stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Core side of the scan_en pad
set scan_en_pad_net [[$block findBTerm scan_en] getNet]
set scan_en_net ""
foreach iterm [$scan_en_pad_net getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if { $core_side != "NULL" } {
    set scan_en_net [$core_side getNet]
  }
}
if { $scan_en_net == "" || $scan_en_net == "NULL" } {
  utl::error FLW 941 "The scan_en pad drives no net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    if { [regexp {^sg13g2_df} $master_name] } {
      utl::error FLW 942 "Flip-flop [$inst getName] ($master_name) has no scan twin."
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr swapped
}
utl::info FLW 943 "Replaced $swapped flip-flops by scan flip-flops on [$scan_en_net getName]."

global_connect
