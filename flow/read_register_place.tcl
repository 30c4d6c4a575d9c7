# Read registers at the SRAM data pins
# Each macro's read data goes straight into a register of its wrapper. The
# global placer left the template macros' registers up to 200 um from their
# pins, where repair then put buffers on the read wires, so each register is
# set in the first row past the halo, in front of the pin it takes, before
# repair. Legalization later moves it by at most a few sites.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set placed 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if { $register == $macro || ![string match *read_data_q* [$register getName]] } {
        continue
      }
      set width [[$register getMaster] getWidth]
      if { $pin_y < $middle } {
        set y [expr { [$box yMin] - $halo - $row_height }]
      } else {
        set y [expr { [$box yMax] + $halo }]
      }
      set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
      if { $pin_y >= $middle && $y < [$box yMax] + $halo } {
        incr y $row_height
      }
      $register setLocation [expr { $pin_x - $width / 2 }] $y
      $register setPlacementStatus PLACED
      incr placed
    }
  }
}
if { $placed != 384 } {
  utl::error FLW 1020 "Placed $placed SRAM read registers, expected 384."
}
utl::info FLW 1021 "$placed SRAM read registers set in front of their data pins."
