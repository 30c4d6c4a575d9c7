# Core outline at RTL freeze, written by scripts/outline.tcl (make outline)
# from tarawa_abc.def (run layout-p2, commit 7b0188f): 738180 um2 of standard cells in 51160 cells, spare islands included,
# and 2432218 um2 of SRAMs. 52% gives a side of 2469.2 um, rounded up to 2480 um.
CORE_SIDE ?= 2480
