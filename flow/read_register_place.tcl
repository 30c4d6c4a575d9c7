# Read registers at the SRAM data pins
# Each macro's read data goes straight into a register of its wrapper,
# read_data_q, whose bit n takes A_DOUT[n]. The global placer left the
# template macros' registers up to 200 um from their pins, where repair then
# put buffers on the read wires, so each register is set in the first row
# past the halo, in front of the pin it takes, before repair. Legalization
# later moves it by a few sites. The register is found by its name, because
# timing-driven placement may already have buffered the read net.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set placed 0
foreach register [$block getInsts] {
  set name [string map {"\\" ""} [$register getName]]
  if { ![regexp {^(.+)\.read_data_q\[([0-9]+)\]} $name -> wrapper bit]
       || [[$register getMaster] getType] ne "CORE" || ![string match *df* [[$register getMaster] getName]] } {
    continue
  }
  set macro [$block findInst "$wrapper.u_macro"]
  if { $macro == "NULL" || ![[$macro getMaster] isBlock] } {
    utl::error FLW 1022 "$name has no macro $wrapper.u_macro."
  }
  set pin [$macro findITerm "A_DOUT\[$bit\]"]
  if { $pin == "NULL" } {
    utl::error FLW 1023 "$wrapper.u_macro has no pin A_DOUT\[$bit\]."
  }
  set box [$macro getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { $pin_y < ([$box yMin] + [$box yMax]) / 2 } {
    set y [expr { [$box yMin] - $halo - $row_height }]
    set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  } else {
    set y [expr { [$box yMax] + $halo }]
    set y [expr { [$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height }]
  }
  $register setLocation [expr { $pin_x - [[$register getMaster] getWidth] / 2 }] $y
  $register setPlacementStatus PLACED
  incr placed
}
# One register for each data output of every macro
set expected 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] isBlock] } {
    foreach iterm [$macro getITerms] {
      incr expected [string match A_DOUT* [[$iterm getMTerm] getName]]
    }
  }
}
if { $placed != $expected } {
  utl::error FLW 1020 "Placed $placed SRAM read registers, expected $expected."
}
utl::info FLW 1021 "$placed SRAM read registers set in front of their data pins."
