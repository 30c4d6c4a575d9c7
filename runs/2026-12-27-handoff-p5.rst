Hand-off of release 3.0 rehearsed on layout-p5
==============================================

We ran the hand-off targets and the integration note on ``layout-p5`` and its
sign-off ``signoff-p5`` (runs/, first full pass of release 3.0), so that one
call writes everything again once the final layout is signed off. The flow
folder and the sign-off output were only read. The views, checks and notes
went to the build folder, with three threads for the router, the layout
scripts and equivalence::

  make integration_notes FLOW_WORK=<p5-flow> HANDOFF_SIGNOFF=<signoff-p5> \
    HANDOFF_LAYOUT_RUN=layout-p5 HANDOFF_SIGNOFF_RUN=signoff-p5 \
    NUM_CORES=3 HANDOFF_THREADS=3 CHECK_THREADS=3 EQCHECK_THREADS=3

Run ``handoff-p5`` is that call from an empty hand-off folder, on ``56f8292``.
It took 209 s and wrote every part of the note, then failed on the two misses
that ``signoff/pending`` already lists::

  MISS clock tree: host_clk flops: skew 0.659 ns over 0.6 ns
  MISS spares: reach 410.2 um is over 400 um
  FAIL 2 misses, which the note names

What did not fit release 3.0
----------------------------

The view steps themselves ran unchanged. They take the die, pins and level
from the database and from ``build/signoff/tarawa_abc_125``, and the abstract
and GDS came out at 3,220 um with 58 signal pins. What needed work was around
them:

- Since the push error parts left the note, the notes script's default list
  of parts dropped its last entry, which had become the equivalence part, so
  that part was no longer written. Every part is written now.
- The generated parts named folders (``build/handoff`` and the sign-off
  output's full path, and the pad list ``build/flow/final``). They now name
  the runs given as ``HANDOFF_LAYOUT_RUN`` and ``HANDOFF_SIGNOFF_RUN``.
- The GDS step only looked for the top cell. ``scripts/handoff_gds.py`` now
  holds the outline to the die of the final DEF and looks for the seal ring
  at the die edge and fill on every layer from Activ to TopMetal2.
- The pad list checked the order and cells but not the pitch. Each pad cell
  is now held to the centre of its slot, with the slots dividing the row
  between the corner cells, so the pitch follows the die (129 um here).
- The spare check and the clock script end with exit 1 on a missed limit, and
  the spare rule stopped there, so ``layout-p5`` could not get a note. Both
  now keep their tables and exit status, the note names the miss, and the
  target fails once every part is written.
- ``make integration_notes`` did not read the views back, nor prove a
  changed netlist. It now depends on both, and on the lane figures of
  ``scripts/clock_tree.tcl`` and ``scripts/lane_placement.tcl``, which go
  into a new part beside the clock note. A second new part gives the core
  clock grades from sign-off's report: the period it timed, its verdict and
  the bench runs with their periods.

Durations
---------

Each step alone, on three threads, before the GDS and pitch checks were
added (the GDS check adds about 4 s):

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - GDS copy and read-back
     - 4.3
   * - abstract and netlist, one session
     - 0.9
   * - Liberty views, one session a corner (slow, typ, fast)
     - 4.5, 4.1, 4.2
   * - SPEF copies
     - 0.1 each
   * - pad list and bonding diagram
     - 1.9
   * - read-back of every view
     - 1.2
   * - views on the board budgets, a corner
     - 0.2 each
   * - flat timing on sign-off's layout (slow, typ, fast)
     - 25.6, 31.2, 31.0
   * - equivalence of the hand-off netlist
     - 9.4
   * - clock figures (slow and fast, both modes)
     - 1.2 to 1.7 each
   * - clock tree and lane skew, lane placement
     - 2.2, 0.9
   * - current density
     - 62.2
   * - scan chains, spare check
     - 1.6, 0.8
   * - the whole call from an empty folder (``handoff-p5``)
     - 208.6

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - ``handoff-p5``
   * - GDS
     - 3,220 x 3,220 um as the DEF's die, seal ring 32.2 um inside every edge, fill on all nine layers
   * - abstract, netlist
     - 3,220 x 3,220 um, 58 signal pins; 51,065 instances
   * - parasitics
     - sign-off's three corners, 580 drivers without parasitics and none in part
   * - pads
     - order, cells and pitch (129 um) as specified
   * - views against flat timing
     - -5.3 to +0.7 ps (slow), -8.4 to +1.8 ps (typ), -3.2 to +0.4 ps (fast), pass
   * - equivalence
     - equivalent, 3,278 compare points, 21 antenna diodes let off, 8.6 s
   * - scan chains
     - 1,136, 1,136, 1,136 and 1,137 flip-flops, pass
   * - lanes
     - local skew worst -0.010 to -0.173 ns on C4, -0.123 to -0.197 ns on SRAM reads; LMS 282 to 658 um from the canceller
   * - clock script
     - ``host_clk`` skew 0.659 ns over 0.6 ns, from ``spare_fill7_ff``
   * - spare check
     - reach 410.2 um over 400 um

Checks seen to fail
-------------------

- The GDS check failed on the GDS of release 2.0's layout ``r6`` against this DEF
  (outline 3,170 um, seal ring 82 um inside the new edge), on the flow's GDS
  before fill (no fill on any layer) and on a copy of the hand-off GDS
  without layer 39.
- The pitch check failed on a copy of the DEF with one pad cell moved 5 um
  (``pad_adc_a_14 is centred at 2583.0 um along the west edge, its slot at
  2577.5 um``) and on one whose die was cut back to 3,170 um.
- The notes script failed on a clock log without its exit line, one ending
  with exit 139, a clock note short of one lane line, a spare log with a
  failure other than the reach, a lane placement log short of one lane, and a
  sign-off report without a run at 9.708 ns.
- The unscaled slow view failed the view check at 40 output checks, 302 to
  615 ps kinder than flat timing.
- The netlist with one ``sg13g2_nand2_1`` made ``sg13g2_nor2_1`` failed
  ``handoff_equivalence`` with a difference at
  ``u_core.bins_b1_0.u_macro.B_DIN[7]`` after 179 s.

Open
----

``signoff-p5`` failed DRC on metal fill coverage, so these views are of a
layout that is not signed off, and the note says so in its grades part. The
count of drivers without parasitics rose from release 2.0's 360 to 580, which
we did not break down. The clock edge trial of the note ran on release 1.0 at
9.708 ns and was not repeated at 8.0 ns. The specification's spare table
still says that a spare flip-flop's clock is joined before the tree is built.
