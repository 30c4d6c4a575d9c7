RTL freeze of release 3.0 and its outline
=========================================

The RTL of the 125 MHz core grade is frozen at commit ``7b0188f``, the last
commit that changed ``rtl/``. It changed only comments against ``aa73138``,
whose netlist was the one laid out below; synthesis of both gives the same
netlist, byte for byte (sha1 ``204add1c``). Later RTL changes need a reason
from a report, a review or a failing test.

Why we stopped changing the RTL
-------------------------------

The issue was placed timing at the slow corner, with scan flip-flops, clock
gates, 5% OCV and uncertainty, within about 5% (0.4 ns) of 8.0 ns. On the
placement of the frozen netlist (``r3-flow2``), under ideal clocks, the only
stage worse than that was the bin read into ``read_data_q`` (-0.449 ns), which
the tree's 1.03 ns macro clock lead turns positive. Every other stage was at
-0.032 ns or better (runs/, RTL for the 125 MHz core clock). The first routed
layout of that netlist (``r3-flow3``, release 2.0's outline) then met setup
with +0.135 ns and hold with +0.119 ns in the flow's own timing::

  slow max 0.1351 u_core.gen_lane[0].u_averager.bins_write_data[31]  u_core.u_sequencer.first_at[5]
  slow max 0.1504 u_core.tmpl_a_0.write_q  u_core.u_capture.u_fifo.u_write_sync_3.stage2
  slow max 0.1939 u_core.gen_lane[3].u_lms.weights[32]  u_core.gen_lane[3].u_lms.booth_double[12]
  fast min 0.1194 u_core.u_host.u_error_sync.stage2  u_core.u_host.u_error_sync.stage1

Its clock tree missed insertion (4.384 ns), which the flow mends (runs/,
clock tree depth and the spare islands), not the RTL.

Sign-off's function checks pass on the frozen RTL: the bench's twelve runs,
all 18 deliberate faults, coverage (lines 99.66%, branches 99.30%) and
mutants (29 of 30 in the draw over all modules and 19 of 20 in control
logic, ``so3-mut2``). The two survivors, 25 and 92, are the reset terms of two
counters' clock gates that release 2.0 left too (then 24 and 92), each
proven pin-equal by ``make mutant_proofs`` with its control failing. The old
survivor 100 in the LMS update is gone with the old C4. Every proof of the
tap hold and the push error passes on the frozen RTL, and every control
fails (``vf-formal``).

Outline
-------

``make outline`` (``scripts/outline.tcl``) reads a routed layout of the frozen
RTL, sums the standard cells, spare islands included and fill, decap, tap
and antenna cells left out as the utilization check counts them, adds the
SRAMs, and writes ``flow/outline.mk``. We ran it twice.

On ``r3-flow3``, laid out on release 2.0's core, it gave 2,470 um::

  standard-cell area 732051 um2 in 51248 cells
  macro area 2432218 um2 in 12 macros
  core side 2466.8 um at 52.0%, rounded up to 2470 um (51.87%); the layout's core was 2429.8 um

The first layout on that core (``layout-p2``) held 738,180 um2 of cells, 6,000
more for the longer wires, and the rows cover the core only in whole sites
and rows (6,095,812 um2, not 2,470 um squared), so its utilization came out
at 52.01%, over the band. The script now judges a side by the area that its
rows cover, and on ``layout-p2`` it gave the outline of the freeze::

  standard-cell area 738180 um2 in 51160 cells
  macro area 2432218 um2 in 12 macros
  core side 2469.2 um at 52.0%, rounded up to 2480 um (51.56% of its rows); the layout's core was 2469.6 um

.. list-table::
   :header-rows: 1

   * - layout
     - core (um)
     - die (um)
     - cell area (um2)
     - utilization
   * - ``r3-flow3``
     - 2,430
     - 3,170
     - 732,051
     - 53.66%
   * - ``layout-p2``
     - 2,470
     - 3,210
     - 738,180
     - 52.01%
   * - ``layout-p5``, the freeze outline
     - 2,480
     - 3,220
     - 733,065
     - 51.56%

The die grows from 3,170 to 3,220 um. The macros are placed from the east and
north edges, so the 50 um go to the west and south strips, which hold the lane
logic and the pads' cells. The pad order and sides stay release 2.0's and the
pad pitch follows the die (2,580 um between the corner cells, 129 um a slot).
The utilization check fails outside 51.5 to 52.0%. The cell area grew 17%
from release 2.0's 624,965 um2: 61,000 um2 for the LMS update's exact form,
20,000 um2 for the read registers and the look-ahead, and the rest for repair
at 8.0 ns.

What was not run
----------------

``layout-p5`` sits 0.06 point above the band's lower edge, so a layout whose
repair ends with 0.5% fewer cells would fail the check (runs/, first full
pass of release 3.0).
