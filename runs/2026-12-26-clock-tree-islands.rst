Clock tree depth and the spare islands
======================================

Release 2.0's core_clk tree came out between 17 and 22 levels across seven
layouts that differed mainly in their spare islands, and insertion moved by up
to 0.9 ns with them. At 8.0 ns every picosecond of skew on a lane's own
launch and capture is setup lost, so we looked for the cause before building
release 3.0's tree.

Tracing the released trees
--------------------------

We traced core_clk from the pad in nine final layouts of release 2.0 (the
release 1.x layouts ``n1`` to ``n4`` without islands, and ``r1``, ``r2``,
``r4``, ``r6`` and ``r7`` with them), recording each sink's level, the gates it
passes and its latency. Only ``r6`` has sign-off parasitics, and on it the trace
gave exactly the clock note's figures (3.438 ns insertion, 0.582 ns skew).
The others are estimated from placement, which reads about 0.9 ns higher, so
they are compared only with each other.

.. list-table::
   :header-rows: 1

   * - layout
     - spare flip-flops on core_clk (over 150 um from any register)
     - levels
     - insertion, estimate (ns)
     - latest sink
   * - ``n1`` to ``n4``
     - 0
     - 19
     - 3.743
     - register
   * - ``r1``
     - 34 (7)
     - 17
     - 4.080
     - spare flip-flop
   * - ``r2``
     - 33 (9)
     - 21
     - 4.779
     - gated register
   * - ``r6`` (released)
     - 32 (8)
     - 20
     - 4.341 (3.438 with sign-off parasitics)
     - gated register
   * - ``r7``
     - 33 (4)
     - 22
     - 4.721
     - register

In ``r6`` the three deepest sinks were spare flip-flops in the south strip, on
a branch of their own that ends in five ``sg13g2_buf_1`` delay cells. The
distance of the islands from the registers did not predict the depth: ``r1`` has
the farthest spare and the shallowest tree, ``r7`` the nearest and the
deepest.

We then ran the flow's tree stage again on four of these placements, with the
spare flip-flops on the tree as the flow had them, with the far ones taken
off, and with all of them taken off. With all spares off, insertion at the
tree stage fell in every layout, by 0.105 ns (``r1``), 1.089 ns (``r2``),
0.405 ns (``r6``) and 0.287 ns (``r7``). Taking off only the six to nine far
ones moved it by -0.866 to +0.365 ns, the spread that the release saw.

Cause
-----

The tree builder balances every sink of the core_clk root against its slowest
branch and pads the faster branches with delay cells. Which branch comes out
slowest, and with it the level count, changes sharply with small changes to
the sink set, and the spare flip-flops are the sinks that change with the
island set. A part of the spread stays without the spares (2.98 to 3.78 ns
across the four placements), because the islands also change the placement
round them.

Separately, the gated branches set ``r6``'s insertion and both ends of its skew.
The tree builder balances a clock gate's clock pin like a register's, so the
subtree behind the lane 2 and lane 3 weight gates (36 registers each) added
about 1.07 ns on top. Whether buffer sites in the channels run short was not
tested.

Fix
---

The spare flip-flops now stay off the tree build. ``flow/pre_cts.tcl`` opens
their clock pins and records the root that ``flow/spare_cells.tcl`` chose, and
``flow/post_cts.tcl`` joins each one after the tree, ahead of the timing
repair, to an ungated, non-inverted net of its own domain's tree that clocks
only registers or tree cells and has fewer than eight loads. The net is
chosen so that the spare's latency matches the median of that tree's ungated
registers within 0.03 ns. A spare within 30 um of such a net joins it
directly, and a farther one gets a chain of ``sg13g2_buf_4`` at most 400 um
apart, starting at the chosen net, because a long wire on the tree net made
all its registers 0.35 ns late. The buffers are placed legally and fixed.

Tree stage on the same placements (placement estimates, slow corner, derates
off, skew with the SRAMs' internal delays):

.. list-table::
   :header-rows: 1

   * - placement
     - flow
     - levels
     - insertion (ns)
     - skew (ns)
     - spare latencies (ns)
     - spare buffers
   * - ``r3-flow0`` (8.0 ns)
     - before
     - 20
     - 3.235
     - 0.488
     - 3.174 to 3.218
     - 0
   * - ``r3-flow0``
     - after
     - 19
     - 3.229
     - 0.265
     - 3.156 to 3.217
     - 58
   * - ``r3-flow0``, 19 spares removed
     - before
     - 19
     - 3.081
     - 0.460
     - 3.020 to 3.074
     - 0
   * - ``r3-flow0``, 19 spares removed
     - after
     - 19
     - 3.230
     - 0.274
     - 3.168 to 3.209
     - 30
   * - ``r6``
     - before
     - 20
     - 3.509
     - 0.466
     - 3.346 to 3.498
     - 0
   * - ``r6``
     - after
     - 20
     - 3.118
     - 0.360
     - 3.023 to 3.083
     - 56
   * - ``r2``
     - before
     - 21
     - 4.115
     - 0.308
     - 3.986 to 4.110
     - 0
   * - ``r2``
     - after
     - 18
     - 3.026
     - 0.315
     - 2.942 to 3.008
     - 66
   * - ``r7``
     - before
     - 22
     - 4.111
     - 0.331
     - 3.936 to 4.101
     - 0
   * - ``r7``
     - after
     - 20
     - 3.827
     - 0.368
     - 3.730 to 3.796
     - 50

On one placement, removing 19 spare flip-flops now moves insertion by
0.001 ns, against 0.154 ns before, and the tree builder's core latency line is
unchanged. No clock net has more than eight loads. The spread between
placements (``r2`` against ``r7``) stays, since it comes from the placements
themselves. The real tree stage (``make cts`` on a copy of ``r3-flow0``) gave
19 levels, registers at 3.112 to 3.392 ns and 0.280 ns of skew against
2.943 to 3.392 ns and 0.457 ns before, and 559 shift hold buffers against 563.
The spare check passed on its DEF with all 42 flip-flops on their trees and
chains, and failed on a DEF with the spare clocks left open. The clock slew
check passed in every mode and corner.

The fix costs 46 to 66 buffers a layout (about 850 um2 on ``r3-flow0``) and
doubles the tree stage's run time (60 s against 29 s). On ``adc_clk`` and
``host_clk`` a few spares still end above the register range after every retry
(``r6``: adc_clk spares up to 2.158 ns against 2.106 ns for the registers).

A negative clock latency on each clock gate's clock pin, equal to its
subtree's delay (0.47 to 0.72 ns), was tried on ``r6`` and ``r3-flow0``. The tree
builder's report was identical to the run without it and it timed 1,241
register clock pins as ideal, so the lead is not in the flow.

Lane local skew
---------------

``scripts/clock_tree.tcl`` now gives, beside insertion and skew per group and
domain, each lane's local skew on the paths into its LMS weights (C4) and on
its SRAM read paths, found by the timer from the macros' data pins. A
negative figure is setup lost. On ``r6`` with its sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - lane
     - C4, worst and spread (ns)
     - SRAM read, worst and spread (ns)
   * - 0
     - -0.016, 0.046
     - -0.119, 0.288
   * - 1
     - -0.033, 0.063
     - -0.188, 0.230
   * - 2
     - -0.121, 0.265
     - -0.035, 0.241
   * - 3
     - -0.111, 0.427
     - -0.268, 0.385

The worst SRAM read pair was ``bins_b1_0`` into lane 3's ``captured[30]``
(3.074 ns capture against 2.308 + 1.034 ns launch). The check fails when a lane
has no such paths, as it did on a copy of ``r6`` with lane 2's weights renamed.

The 125 MHz netlist's tree
--------------------------

The first layout of the 125 MHz RTL with this fix (``r3-flow3``) met setup
(+0.135 ns) and hold, but its tree stage read core_clk at 4.027 to 4.384 ns,
0.75 ns later than the old netlist's 3.112 to 3.392 ns, and 0.9 ns over the
limit. We reran the tree stage alone on its placement (``t2-*``, about a
minute each):

.. list-table::
   :header-rows: 1

   * - run
     - change on the new placement
     - levels
     - tree builder latency (ps)
     - SRAM pins (ns)
   * - ``t2-b0``
     - none, old placement
     - 19
     - 2135.6 to 3444.3
     - 2.109 to 2.268
   * - ``t2-b2``
     - none
     - 21
     - 2905.6 to 4155.7
     - 2.881 to 3.077
   * - ``t2-a2``
     - SRAM leads removed
     - 15
     - 2310.7 to 2899.4
     - 2.284 to 2.437
   * - ``t2-rd2``
     - the 384 read registers off the tree
     - 19
     - 2275.2 to 3610.4
     - 2.250 to 2.398
   * - ``t2-c42``
     - the 248 scaled error registers off the tree
     - 20
     - 2039.2 to 3527.7
     - 2.013 to 2.157

The registers come out at the SRAM pins' arrival plus the lead, and the SRAM
pins arrived 0.77 ns late because the trunk from the pad ran as a chain of
single-fanout ``buf_4`` and ``buf_8`` cells at 0.3 to 0.5 ns a stage, first
forking 1.60 ns after the pad, where the old placement forked after 1.05 ns.
No read register shares a leaf with a macro clock pin. Taking either group of
new registers off the tree brought the trunk back to ``buf_16`` cells, so the
trunk's cells, not one group of sinks, set the latency. With the root and
inner levels held to ``sg13g2_buf_16`` (``-root_buf`` and ``-tree_buf``,
``t2-v1``), the flow's line after the tree read::

  repaired slow core_clk: 3701 registers at 3.176 to 3.380 ns, 20 SRAM pins at 2.290 to 2.460 ns, insertion 3.380 ns, skew 0.204 ns

A tree that takes the SRAM leads off and joins each macro clock pin to an
earlier net after the tree was also built: insertion fell to 2.726 ns, but
the far macros found no early net near them and skew rose to 0.809 ns, so it
is not in the flow.
