# Synthesis of tarawa_abc at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS SOURCES..

lassign $argv out sdc threads
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries
# The cell library comes first, since it sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pad cells only where the top places them
set_dont_use sg13g2_IOPad*

set_thread_count $threads

# Registers
# Keep every register of the source under its own name and polarity, so that
# the netlist can be followed back to the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tarawa_abc {*}$sources
read_sdc $sdc

# Cells placed by hand
# Kit cells of the RTL (clock gates, clock, reset and output muxes, and the
# tie cells that the scan stitch rewires) stay as written. Registers have no
# cell yet and are left out of the search.
set placed {}
foreach cell [get_cells -hierarchical *] {
    if {![string match {*$_*} [get_full_name $cell]]
        && [string match sg13g2_* [get_property $cell ref_name]]} {
        lappend placed $cell
    }
}
set_dont_touch $placed

synthesize -stages $out/stages

report_results
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/tarawa_abc.v
