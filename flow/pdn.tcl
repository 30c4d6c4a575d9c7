# Power grid

# Supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and grid
# The ring fills the space between the pads and the core. Its wires are
# wider than 5 um, so the ring keeps 6 um between them and the straps start
# well inside the core to stay clear of the TopMetal2 wide-line spacing rule.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {12.0} -spacings {6.0} \
  -core_offsets {8.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Metal5 runs parallel to the rails, so the rails reach TopMetal1 through via
# stacks. Each strap sits midway between two rails and is kept to 1.2 um,
# because a strap over a rail, or a wider one beside it, cuts those stacks
# and leaves the rails unconnected (PDN-0179). The pitch is twelve rows.
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.2 -pitch 45.36 -offset 1.29 \
  -spacing 10.14 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins. VDD! covers only
# the bottom 39 to 47 um of each macro, so the pitch must stay under that to
# put a VDD strap over it in either orientation. The straps are 4 um wide, so
# that Metal5 covers 40% of each macro and the 800 um density windows over
# the west strip reach the 25% that the density rules ask.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo {0.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
