# Core outline at RTL freeze, written by scripts/outline.tcl (make outline)
# from tarawa_abc.def (run layout-4.0b): 704884 um2 of standard cells in 46366 cells, spare islands included,
# and 1374664 um2 of SRAMs. 52% gives a side of 1999.8 um, rounded up to 2005 um.
CORE_SIDE ?= 2005
