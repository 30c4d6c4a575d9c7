# Read registers at their SRAM pins, the spare islands, then the scan stitch,
# which takes their flip-flops into the chains
source [file join [file dirname [info script]] read_register_place.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
