# Core outline at RTL freeze, written by scripts/outline.tcl (make outline)
# from tarawa_abc.def (run r3-flow3, commit aa73138): 732051 um2 of standard cells in 51248 cells, spare islands included,
# and 2432218 um2 of SRAMs. 52% gives a side of 2466.8 um, rounded up to 2470 um.
CORE_SIDE ?= 2470
