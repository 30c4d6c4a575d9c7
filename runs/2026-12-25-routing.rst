Routing, repair on the routed layout and GDS
============================================

Global routing was judged first. With the trees of the clock-tree record,
every functional check met at both corners and the router left no overflow,
so detailed routing was started from it::

  Metal5          1573318         84890            5.40%             0 /  0 /  0
  Total           4350393        333876            7.67%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3142807 um
  [INFO FLW-0982] grt slow setup core_clk: worst 0.676 ns, total 0.000 ns over 0 ends
  [INFO FLW-0982] grt fast hold core_clk: worst 0.109 ns, total 0.000 ns over 0 ends

Detailed routing ended with no violation and no antenna fault after the
diodes that global routing placed, with 2.43 m of wire: 0.57 m on Metal2,
0.63 on Metal3, 0.68 on Metal4 and 0.55 on Metal5, none on Metal1. Every
stage from the netlist to the merged GDS takes 7 to 10 minutes on 8 threads.

Repair on the routed layout
---------------------------

The first repair rounds reported the routed design 1 to 2 ns better than the
final report did, and found nothing to mend. Two things were wrong. The
extracted wires reach the timer only through a SPEF file, so the rounds were
timing without them. And the repair times its own work on placement
estimates, under which the hold misses at the SRAM data inputs do not show.
The rounds now write and read back the SPEF, and each end that misses the
hold margin (0.1 ns) on the extracted wires gets the shortest delay cell that
covers the miss at both corners, if its setup slack can pay for it. The
touched nets are then routed again, and a report in a session of its own
times the result.

Sign-off then found a scan input with 0.008 ns of hold at the fast corner,
where our own timing had 0.04 ns. Our extraction puts 1.5 pF on every pad
pin, which sign-off's does not, so inputs arrive later in our timing. Paths
from an input port now get 0.1 ns more margin.

.. list-table::
   :header-rows: 1

   * - final layout
     - setup (ns)
     - hold (ns)
     - hold cells
   * - our timing after the rounds, slow / fast
     - 0.82 core_clk, 0.16 rd_clk
     - 0.18 / 0.10, shift 0.30 / 0.10
     - 1.31%
   * - sign-off, worst of both modes and three corners
     - 0.486 (``rd_data[4]``), 0.574 core path
     - 0.106 (shift, fast)
     -

Sign-off on the final DEF of a clean run of the whole flow::

  PASS  slack        42 of 42 items passed, 50 s
  figures: period_ns=9.708 setup_slack_ns=0.48561 hold_slack_ns=0.10609
  PASS  clocks       13 of 13 items passed, 86 s

The worst register path runs from ``gen_lane[3].u_lms.tap_step_c4[1]`` to
``gen_lane[3].u_lms.weights[19]``. Sign-off puts the mean ``core_clk``
arrival at 2.75 ns at the slow corner and the clock pins' slew at 74 ps at
the typical corner. Our own report shows 4.74 ns of insertion from the port,
because of the pad pins' load, and the shift mode's scan outputs 1.36 ns
short, where sign-off finds 1.80 ns to spare.

GDS and density
---------------

The kit's seal ring is made at the die outline and merged with the cells.
The kit's filler adds metal fill inside the seal ring (about six minutes),
and ``flow/device_fill.py`` adds 31,529 Activ and GatPoly tiles between the
cells in 15 seconds. A first version placed each tile as a cell and
flattened the kit's 140,000 fill cells one by one, and had not ended after
20 minutes.

The kit's density deck then failed two rules in 800 um windows, and each
fix went into the next layout:

.. list-table::
   :header-rows: 1

   * - layout
     - failed rules
     - worst window
   * - first GDS
     - M1Fil.h (4 windows), M5Fil.h (5 windows)
     - Metal1 19.9% in x 2000 to 2800, y 400 to 1200
   * - SRAM straps on Metal5 4 um wide in place of 2 um
     - M1Fil.h (5 windows)
     - Metal1 19.8%, same window
   * - decap cells in the free sites
     - none
     - Metal1 38.5%, same window

In that window the SRAMs carried 37% Metal1, but the rows beside them only
13%, because the row filler had chosen ``fill_8`` (18% Metal1) over
``decap_8`` (43%) for nearly every gap, before routing and again in each
repair round. Both now take decap cells and only the narrower fill cells.
The deck then passed every density rule on the final GDS in 12 minutes::

  ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

Open
----

- The output pads drive the 10 pF board load beyond their Liberty limits
  (2.5 ns for at most 1.2, 10 pF for at most 2.6). The configuration does not
  list them yet, so electrical fails on 12 pins. With the 12 pad pins under
  ``[[timing.macro_pin]]`` in a scratch copy, electrical passed.
- DRC, LVS, IR drop and power of the final GDS were not run here. The stock
  final report shows 2.85% static drop on VDD at the slow corner, against
  3% allowed.
