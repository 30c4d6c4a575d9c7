First full pass of release 3.0
==============================

The frozen RTL went through the whole flow on the new outline (scan chains,
clock trees, routing, fill, seal ring and GDS) and through ``signoff run
signoff/tarawa_abc_125.toml`` in both modes, with every own script. It took
five layouts to reach the pass that we judged whole.

Layouts
-------

``layout-p1`` (``512c093``, core 2,470 um)
  The tree builder picked the trunk's cells again and core_clk came out at
  3.925 ns. Its setup missed by 2.861 ns on ``rst_n`` into the core reset
  synchronizer's test-mux input. Not judged further.

``layout-p2`` (``50e10ec``, then the routed repair of ``4ca69e9``)
  The tree's root and inner levels on ``sg13g2_buf_16``: core_clk 3.146 to
  3.382 ns at the tree stage. The shift repair left a scan input from
  ``cmd_data[3]`` 0.309 ns short of hold at the fast corner, more than one
  delay cell covers, so the routed repair now pads with a chain of up to
  three, and a second round on this layout mended it. ``signoff-p2`` judged
  it whole: 29 checks passed and DRC failed on metal fill coverage (below).
  Our scripts found utilization at 52.01% (over the band), ``host_clk`` skew
  0.636 ns and a spare reach of 406 um. The outline moved to 2,480 um and the
  spare budget to 44 islands.

``layout-p4`` (``2f2990e``, core 2,480 um)
  The read registers set in front of their pins. Setup missed by 0.996 ns on
  ``rst_n`` into two synchronizers' test-mux inputs, where the shift mode's
  hold repair had put twelve delay cells::

    rst_n (in)  pad_rst_n/p2c  hold14923 .. hold14928  rebuffer5188  hold14851 .. hold14856
    9.214 data arrival, 8.000 max_delay, -1.214 slack (our estimate)

  That input is dead in functional use (``test_mode`` holds the mux), and the
  synchronizers' own reset pins had +2.6 to +3.2 ns, so the reset bound now
  ends at those pins (``9618559``).

``layout-p5`` (``6fe1bb3``)
  The read register placement found 380 of 384 registers, because timing
  driven global placement had buffered four read nets, so it finds them by
  name. This is the first full pass.

The flow's own figures of ``layout-p5``: core_clk 3.227 to 3.453 ns at the
tree stage with 0.226 ns of skew and 17 levels, 44 spare flip-flops joined
with 46 buffers, 517 hold buffers (1.08% of cell area), one overflow at the
first global route and none after, no router violation, setup +0.164 ns and
hold +0.121 ns.

Sign-off
--------

``signoff-p5`` ran from a checkout at ``6fe1bb3`` with ``--record`` in 102
minutes::

  PASS  electrical   19 of 19 items passed, 145 s
  PASS  slack        42 of 42 items passed, 148 s
  PASS  clocks       13 of 13 items passed, 216 s
  PASS  ir           2 of 2 items passed, 2078 s
  PASS  lvs          22 of 22 items passed, 4502 s
  FAIL  drc          3 of 7 items passed, 5860 s
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in tarawa_abc
  SIGNOFF FAIL tarawa_abc_125 (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-p5``
   * - setup, functional, slow corner
     - +0.114 ns
   * - hold, functional, fast corner
     - +0.114 ns
   * - setup and hold, shift
     - +0.840 ns (slow), +0.100 ns (fast)
   * - cells after synthesis, placed
     - 42,966, 50,973
   * - cell area, utilization
     - 733,065 um2, 51.56%
   * - die
     - 3,220 x 3,220 um
   * - power on the workload
     - 50.55 mW (clock 10.87 mW)
   * - IR drop
     - 0.244% (2.93 mV)
   * - workload, readout
     - 399.78 MS/s, 328.11 us
   * - lines, branches, mutants
     - 99.66%, 99.30%, 29 of 30 and 19 of 20
   * - DRC
     - 9 markers, all of them metal fill coverage

The nine markers are 800 um windows in the west strip (x 400 to 1200 um)
whose Metal2 to Metal5 coverage is 23.7 to 24.8% against 25%. We first read
that the kit's fill keeps off the standard cells (its rule ``MxFil.d``); the
closure record shows that it does not, and that narrow gaps between short
wires, which the filler's single grid misses, are the cause (runs/, closure
of the 125 MHz grade). A window's coverage does fall as its cells rise. The lane logic covers 22 to 24% of those windows in
``layout-p5``, against 15 to 17% in release 2.0's layout, whose windows passed.
``signoff-p2`` failed the same rule in the same strip. ``layout-p6`` (the
same commit with ``PLACE_DENSITY=0.45`` and 45 islands on the command line)
spread the cells to at most 20.8% of a window at placement, with setup at
+0.200 ns and hold at +0.121 ns in the flow's timing, but it has not been
judged by sign-off, so the density stays 0.60 in the flow.

Own scripts
-----------

``scripts-p5`` (``make signoff_scripts`` on ``layout-p5`` and ``signoff-p5``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - utilization
     - 51.56% within 51.5 to 52.0%
   * - clock insertion and skew
     - FAIL: core_clk 2.733 to 2.956 ns (SRAMs 1.893 to 2.010 ns), skew 0.311 ns with the SRAMs; adc_clk 0.180 ns; host_clk 0.659 ns over 0.6 ns, from the spare flip-flop ``spare_fill7_ff`` at 1.943 ns to a falling-edge readout register at 2.602 ns
   * - lane local skew (figures)
     - C4 paths worst -0.010, -0.071, -0.069 and -0.173 ns in lanes 0 to 3; SRAM read paths worst -0.197, -0.178, -0.123 and -0.192 ns
   * - hold buffers
     - 1.04% of cell area against 8%
   * - current density of the grid and pads
     - pass
   * - TopMetal2 wide-line spacing
     - 0 violations
   * - clock-pin slew, both modes and three corners
     - pass, worst 0.158 ns against 0.22 ns
   * - start-up, four-state
     - pass
   * - scan chains and shift
     - pass
   * - signal layers
     - pass
   * - cells without a load
     - pass
   * - spare check
     - FAIL: reach 410.2 um over 400 um, from a readout output mux at the east edge
   * - correlation with sign-off's timing at the ports
     - every port path within 20 ps, pass
   * - read registers and lanes (``make lane_placement``)
     - 384 read registers 46 to 54 um from their pins on average, no other cell on the read nets; each lane's LMS registers 282 to 658 um from its canceller's

The spare flip-flop that sets the ``host_clk`` skew is one that the join after
the tree could not bring into the registers' range (runs/, clock tree depth
and the spare islands). The spare islands' placement samples the rows 20 um
short of the core edge and read 399 um there; the 45th island of
``layout-p6`` went elsewhere and the reach stayed at 410.2 um.

What stays open
---------------

``signoff/pending`` lists the four fill rules, the ``host_clk`` skew and the
spare reach, each with its figure. The lanes' LMS registers sit 282 to 658 um
from their cancellers, where the floorplan wants them beside each other; no
check holds it, and setup was met without it. ``layout-p6`` is not judged.
