# Decap and fill cells in the free sites of the rows

# The kit's decap cells carry more Activ, GatPoly and Metal1 than its fill
# cells (43% Metal1 in decap_8 against 18% in fill_8), which the chip needs
# for the density rules, and they steady the core supply. With all fill cells
# in one pass the placer took fill cells for nearly every gap, so only the
# fill cells that are narrower than any decap cell join the decap cells.
proc fill_rows { } {
  set db [ord::get_db]
  set decap_width [tcl::mathfunc::min {*}[lmap name $::env(DECAP_CELLS) { [$db findMaster $name] getWidth }]]
  set narrow_fill {}
  foreach name $::env(FILL_CELLS) {
    if { [[$db findMaster $name] getWidth] < $decap_width } {
      lappend narrow_fill $name
    }
  }
  filler_placement [concat $::env(DECAP_CELLS) $narrow_fill]
  global_connect
}
