# Netlist of the placed layout for the equivalence check
# laypnr -exit tools/placed_netlist.tcl, with EQCHECK_DB, EQCHECK_LIBERTY and
# EQCHECK_PLACED set

foreach library $::env(EQCHECK_LIBERTY) {
    read_liberty $library
}
read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]

# Corners, fillers, bond pads and supply pads carry no logic and are left out:
# they have no Liberty view or no signal pin.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        continue
    }
    set signals [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    if {[get_lib_cells -quiet $name] eq "" || ![llength $signals]} {
        lappend physical $name
    }
}
puts "left out: $physical"
write_verilog -remove_cells $physical $::env(EQCHECK_PLACED)
