Hold buffers and clock-network slew, measured in full
=====================================================

Two of our own sign-off scripts passed release 4.0's second layout while
they measured only part of their targets. The hold-buffer share left out the
routed repair's delay cells, and the clock-slew check read the leaves of the
clock trees and nothing between them and the pads. Corrected, the slew check
failed that layout at eleven pins, so the layout was repaired in the flow and
laid out again. The other own scripts were read against their targets for
the same fault, and five of them were mended.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - ``rebuild-4.0b``
     - ``make layout`` in a fresh clone of ``4404067`` on 8 threads. Final
       DEF SHA-256 ``eca3f3bf...9fdb``, byte for byte ``layout-4.0b``'s.
   * - ``rebuild-3.1``
     - ``make layout`` in a fresh clone of ``b515510`` (release 3.1) on 8
       threads. Final DEF SHA-256 ``fcf37998...6f6a``, the release's.
   * - ``checks-4.0b``, ``checks-3.1``
     - ``signoff run --only parasitics`` on each rebuild, then the corrected
       hold-buffer check (``e690d0a``) and clock-slew check (``88fe5c0``) with
       those parasitics. Release 3.1's ran in its own clone with its own
       ``scripts/checks.mk`` and the two corrected scripts copied in.
   * - ``audit-4.0b``
     - every other own script read against its target and run on
       ``rebuild-4.0b``, with a failing control for each one mended.
   * - ``tree-4.0c1``
     - the flow from the tree stage on ``rebuild-4.0b``'s placement, with the
       pad buffers alone (``6fc71ca`` before the readout repeaters).
   * - ``layout-4.0c``
     - ``make layout`` in a fresh clone of ``6fc71ca``. Final DEF SHA-256
       ``15f3f15b...35a6``, the same as ``tree-4.0c`` (the flow from the tree
       stage with the same files), and the same GDS by KLayout's comparison.
   * - ``signoff-4.0d``
     - full sign-off of ``tree-4.0c`` at ``6fc71ca``, started before the
       layout had written its GDS: 28 checks passed (record 21 of 21 against
       ``layout-4.0b``'s row), DRC and LVS could not run (no GDS).
   * - ``record-4.0d``
     - ``signoff run --record`` with the groups that give the main figures
       on ``layout-4.0c`` (12 passed).
   * - ``scripts-4.0c``
     - our own scripts on ``tree-4.0c`` with ``signoff-4.0d``'s outputs.
   * - ``fill-4.0b``, ``fill-4.0c``
     - ``make fill_timing`` with and without the TopMetal1 and TopMetal2 fill
       on ``rebuild-4.0b``, and with it on ``layout-4.0c``, 3 threads, without
       a sign-off report to compare.
   * - ``handoff-4.0c``
     - the hand-off views of ``tree-4.0c`` and ``make handoff_timing_check``
       before and after the port list was removed.
   * - ``tree-4.0d``
     - the flow from the tree stage on ``rebuild-4.0b``'s placement at
       ``38127ed``, with ``signoff run --only parasitics`` and our clock,
       slew and hold checks.
   * - ``layout-4.0d``
     - ``make layout`` in a fresh clone of ``38127ed``. Final DEF SHA-256
       ``aef65889...c861``, the same as ``tree-4.0d``, and the same GDS by
       KLayout's comparison.
   * - ``stopped-4.0d``
     - full sign-off of ``tree-4.0d`` at ``38127ed``, stopped after 24 checks
       had passed (LVS among them), once ``record-4.0e`` showed its record
       check would fail against ``layout-4.0c``'s row.
   * - ``record-4.0e``
     - ``signoff run --record`` with the groups that give the main figures
       on ``layout-4.0d`` (12 passed), its row committed in ``640b121``.
   * - ``signoff-4.0e``
     - full sign-off without ``--release`` of ``layout-4.0d`` in its clone at
       ``640b121``, ``-j 12``: ``SIGNOFF PASS``, 30 checks, in 79 min.
   * - ``scripts-4.0d``, ``fill-4.0d``, ``handoff-4.0d``
     - our own scripts, the fill timing and the hand-off check on
       ``layout-4.0d`` with ``signoff-4.0e``'s outputs.
   * - ``ci-4.0d``
     - ``.ci/run`` in a fresh clone of ``640b121`` with an empty ``HOME``,
       beside ``signoff-4.0e``: exit 0 in 893 s.

Hold-buffer share
-----------------

``scripts/hold_buffers.tcl`` counted the instances named ``hold<N>``, which
is what ``repair_timing`` calls its buffers. The routed repair of
``flow/eco.tcl`` names its delay cells ``hold_eco`` and ``hold_eco_<N>``,
and ``string match {hold[0-9]*} hold_eco`` is false, so none of them was
counted. The shift-mode repair also turned an earlier fanout buffer
(``fanout8136``) into a delay cell under its old name. The check now sums
three groups and reports each: ``hold<N>`` of any master, ``hold_eco*``, and
every other delay cell except the clock trunk's ``clock_delay_*``. From
``checks-4.0b``::

   standard-cell area 701941 um2 in 46031 cells
   repair (hold[0-9]*): 630 cells, 8372 um2, 1.19% (sg13g2_buf_1, ..., sg13g2_dlygate4sd3_1)
   routed_padding (hold_eco*): 51 cells, 744 um2, 0.11% (sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd3_1)
   resized (other delay cells): 1 cells, 15 um2, 0.00% (sg13g2_dlygate4sd2_1)
   hold buffer share 1.30% against 8%

A copy of that DEF with every ``sg13g2_buf_*`` swapped for a delay cell
fails the check at 12.62%.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - layout
     - before (``hold<N>``)
     - after, all hold cells
     - of which routed padding
   * - release 3.1 (``checks-3.1``)
     - 1.33%, 686 cells
     - 1.41%, 722 cells
     - 36 cells, 524 um2
   * - ``layout-4.0b`` (``checks-4.0b``)
     - 1.19%, 630 cells
     - 1.30%, 682 cells
     - 51 cells, 744 um2
   * - ``layout-4.0d`` (``scripts-4.0d``)
     - 1.20%, 661 cells
     - 1.36%, 739 cells
     - 78 cells, 1,132 um2

Clock-network slew
------------------

The constraints set ``set_max_transition -clock_path 0.22`` on every clock.
``scripts/clock_slew.tcl`` read ``all_registers -clock_pins`` and the clock
gates' CLK pins. It now traces each clock from its sources through the
pads, the tree buffers, the root and output muxes, the clock gates (CLK and
GCLK), the hand-built test-clock feed and any logic to the sinks, and judges
every pin of that network at each corner and mode. The trace follows the
netlist, so a feed that case analysis switches off in a mode is read there
too. The bond pads and the pad cells' outside pins are listed and not
judged, because their edges are those of the board's driver that the
constraints model and of the 10 pF board load. The check fails on a register
clock pin that no trace reaches, a pin without a slew and a clock without a
limit.

On ``layout-4.0b`` it read 6,957 pins where the old one read 4,558, and
failed at the slow corner in both modes::

   over the limit: pad_core_clk/p2c (pad) 0.233 ns against 0.220
   over the limit: pad_rd_data_4/c2p (pad) 0.260 ns against 0.220
   over the limit: pad_rd_valid/c2p (pad) 0.244 ns against 0.220
   ...
   func slow: 6957 clock-network pins, 11 over

Release 3.1's layout fails the same way at the same eleven pins (0.221 to
0.250 ns, ``checks-3.1``). Typical and fast pass on both. OpenSTA's own
``report_check_types -max_slew`` on ``layout-4.0b`` lists the same pins.

Causes and fixes
~~~~~~~~~~~~~~~~

- The ``core_clk`` input pad drove the tree's root buffer and both
  test-clock feeds (0.040 pF). Its falling edge grows with load and is
  0.208 ns even at the table's smallest load of 0.024 pF. The pad now drives
  one ``sg13g2_buf_8`` beside those loads (0.013 pF), which takes the net
  that they share under its old name (``flow/post_cts.tcl``).
- Each readout output pad's input (0.033 to 0.040 pF) was driven by its
  ``sg13g2_mux2_2``, whose select is ``host_clk``. The edge left the mux at
  0.194 ns and reached the pad at 0.260 ns, because the pad library measures
  slew between 10 and 90% where the cells use 20 and 80%. Each mux now
  drives its pad through an ``sg13g2_buf_8`` at the core edge
  (``flow/readout_place.tcl``).

``tree-4.0c1`` showed a third cause. With the same placement the tree step
had moved the ``host_clk`` clock mux 760 um from its pad (500 um in
``layout-4.0b``), and the readout's common clock buffer, which stands at the
mux, drove its three leaves over 0.206 pF of wire: 0.261 to 0.276 ns at the
leaves. ``6fc71ca`` carried that net through repeaters at most 500 um apart,
three over 1,455 um, and ``layout-4.0c`` passed every pin. But those three
stages delayed the falling-edge readout registers behind the common net by
0.4 ns, and our clock check failed ``scripts-4.0c``::

   host_clk flops 432 pins, insertion 1.833 to 2.626 ns, skew 0.793 ns
     (early u_core.u_host.u_ready_sync.stage2$_DFF_PN0_/CLK, late u_core.u_host.high_data[0]$_DFF_NN0_/CLK)
   FAIL host_clk flops: skew 0.793 ns over 0.6 ns

``38127ed`` fixes both clock muxes beside their pads once they are
legalized, as the specification places them, and adds a repeater only for
each full 800 um of the run (one over 801 um on ``tree-4.0d``).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - ``layout-4.0b``
     - ``tree-4.0c1``
     - ``layout-4.0c``
     - ``layout-4.0d``
   * - pins over 0.22 ns, slow
     - 11
     - 3
     - 0
     - 0
   * - worst inner pin, slow (ns)
     - 0.260 (``rd_data[4]`` pad)
     - 0.276 (readout leaf)
     - 0.201 (``adc_clk`` pad)
     - 0.203 (``adc_clk`` pad)
   * - ``host_clk`` skew (ns)
     - 0.395
     - 
     - 0.793
     - 0.318
   * - hold buffers, all repairs
     - 1.30%
     - 1.25%
     - 1.22%
     - 1.36%
   * - setup, flow's report, func / shift (ns)
     - +0.313 / +0.290
     - +0.433 / 
     - +0.450 / +0.199
     - +0.551 / +1.284

The other own scripts
---------------------

``audit-4.0b`` read every own script against its target and the flow stages
that make what it selects. Five were mended (``98d0567``), each with a
control that the old script passed and the new one fails:

- ``window_coverage.py`` read Metal2 to Metal5 on windows of a 400 um grid
  from the lower left, 25 of the density deck's 36 windows on the 2,745 um
  die. It now reads Metal1 to Metal5 on the deck's windows. A GDS with
  slits in Metal1 and Metal2 gives the deck's four windows under 25% with
  the deck's figures.
- ``topmetal2_spacing.py`` read the DEF, which lacks the pad cells', bond
  pads' and seal ring's TopMetal2 (226 merged shapes against 334 in the
  GDS), and its separation check shielded every pair of two wide lines. It
  now reads the GDS without shielding.
- ``handoff_clock_note.tcl`` grouped the SRAMs by ``*_1P_*``, which since the
  single-port bins matches every SRAM, and failed on an empty group.
- ``clock_tree.tcl`` and ``handoff_clock_note.tcl`` took an open clock pin's
  -INF arrival for a latency and stopped on a Tcl error instead of failing.
- ``bin_paths.tcl`` took the write data's paths from two named groups. The
  worst starts at ``write_first`` (+0.714 ns against +0.735 ns on
  ``layout-4.0b``), and two groups now take every register as a start.

Two more read part of their targets and were mended afterwards:

- The fill timing (``37f86c1``) counted the Metal1 to Metal5 fill and not the
  kit's TopMetal1 and TopMetal2 fill (20,090 and 15,408 squares). With it,
  ``fill-4.0b`` fails: func setup at slow falls from +0.016 to -0.020 ns on
  the read lookahead from the capture FIFO's write synchronizer to lane A0's
  ``bins_address[8]``. TopMetal1 alone adds 3.66 pF. ``layout-4.0c`` keeps
  +0.383 ns there with all seven layers (``fill-4.0c``), the lookahead
  +0.58 ns.
- The hand-off timing check (``d80c906``) compared a fixed list of 51 data
  ports. It now times every port, compares ``rd_clk`` by the arrival of its
  edges, and names the ports it cannot compare: the clock inputs, ``rst_n``
  (bounded only by a ``set_max_delay``, which no view carries), and the
  constant ``scan_en`` and ``test_mode``. ``handoff-4.0c``: 52 ports, the most
  a view is kinder 2.8 ps against 20 ps. An altered view that made every
  readout arc 2% shorter passed the old check and fails the new one.

Sign-off and own scripts of the final layout
--------------------------------------------

``layout-4.0d`` is the final layout. A full sign-off of ``tree-4.0d`` at
``38127ed`` (``stopped-4.0d``) was stopped after 24 checks had passed, LVS
among them, once ``record-4.0e`` showed that its setup slack had left the
committed row of ``layout-4.0c`` by 0.35 ns, over the record check's 0.16 ns.
``signoff-4.0e`` then ran on ``layout-4.0d`` with the new row at
``640b121``::

   SIGNOFF PASS tarawa_abc_1p: 30 passed; not applicable: lock, frozen, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``signoff-4.0e``)
     - ``layout-4.0d``
     - ``layout-4.0b`` (``signoff-4.0c``)
   * - setup, func slow / shift slow (ns)
     - +0.551 / +1.284
     - +0.313 / +0.289
   * - hold, func fast / shift fast (ns)
     - +0.118 / +0.102
     - not recorded / +0.100
   * - core power / total (mW)
     - 21.71 / 35.14
     - 21.82 / 35.25
   * - clock power (mW)
     - 7.66
     - 7.73
   * - IR drop
     - 0.123% (1.48 mV)
     - 0.12%
   * - cells placed, cell area
     - 46,131, 700,197 um2
     - 702,000 um2
   * - DRC (full deck), LVS, faults
     - 0 violations, 24 of 24, 18 of 18
     - 0, passed, 18 of 18 (``faults-4.0c``)


Our own scripts on ``layout-4.0d`` with ``signoff-4.0e``'s parasitics and
drop (``scripts-4.0d``) all pass::

   core 2004.48 by 2003.40 um, die 2745.00 by 2745.00 um, 7535025 um2 against at most 7776300 um2
   utilization 51.67% against 51.5 to 52.0%
   core_clk flops        3705 pins, insertion 2.507 to 2.821 ns, skew 0.314 ns
   adc_clk flops          413 pins, insertion 1.655 to 1.884 ns, skew 0.229 ns
   host_clk flops         432 pins, insertion 1.906 to 2.224 ns, skew 0.318 ns
   core_clk spares  31 at 2.572 to 2.729 ns, registers  3674 at 2.507 to 2.821 ns, 0 spares outside
   hold buffer share 1.36% against 8%
   func slow: worst inner pin pad_adc_clk/p2c 0.203 ns against 0.220
   VSS Metal1: worst 0.048 mA over 0.44 um at (510.6750, 1534.6800), 11.0% of 1 mA/um
   path single-port read, macro to read register             slack   0.573 ns
   path any register into the write data                     slack   0.740 ns
   PASS spare check: 40 islands, 40 flip-flops on clock trees and chains, every gate input tied, no gate output wired

The clock-network slew passes at all six corners and modes, and so do the
start-up simulation, the scan shift through all four chains, the signal
layers, the unloaded cells and the TopMetal2 spacing read from the GDS.
``make window_coverage`` reads the density deck's 36 windows on Metal1 to
Metal5, worst 26.37% (Metal4), Metal1 at least 33.35%.

``fill-4.0d`` times ``layout-4.0d`` with the fill of Metal1 to TopMetal2 as
grounded metal, and its runs without fill equal ``signoff-4.0e``'s slacks
within 0.5 ps. Every slack stays positive: setup +0.338 ns (func, slow) and
hold +0.092 ns (shift, fast). The read lookahead from the capture FIFO's
write synchronizer to lane A0's ``bins_address[8]`` is again the path that
loses most, 0.430 ns, from +0.768 to +0.338 ns::

   func   slow_1p08V_125C  setup   +0.5515   +0.5511   +0.3378  -0.2133        0
   shift  fast_1p32V_m40C  hold    +0.1016   +0.1012   +0.0924  -0.0088        0

``handoff-4.0d`` builds the views of ``layout-4.0d`` and times them against
flat timing with ``signoff-4.0e``'s parasitics: 52 ports compared at each
corner, views within -6.3 to +2.6 ps of flat timing, ``rd_clk``'s edges
within 6.4 ps, and the clock inputs, ``rst_n``, ``scan_en`` and
``test_mode`` named as not compared. ``ci-4.0d`` ran ``.ci/run`` in a fresh
clone of ``640b121`` with an empty ``HOME``, beside the sign-off: exit 0 in
893 s.

Not checked, or still open
--------------------------

- The output delays that the constraints give ``rd_clk`` against
  ``host_clk`` are timed by no tool here: the timer ends no path at a
  generated clock's source pin, so the constraints' comment that they let a
  slow clock path show is not true. The hand-off check now compares
  ``rd_clk``'s arrival instead.
- ``shift_hold.tcl`` puts the falling-edge readout registers' resets behind
  two buffers of their own (``readout_falling_reset``). A later repair
  replaced them, and on ``rebuild-4.0b`` those nine resets hang on
  ``rebuffer`` cells, one of which also drives three other loads. Sign-off's
  recovery and removal checks pass on both layouts.
- The kit's TM2.bR rule in the full deck uses a separation check with
  default shielding, which on a two-box test missed a pair of wide lines
  that our check finds. The full deck itself was not run on such a test.
- Release 3.1 is not laid out again: its rows in the README give the
  corrected figures, which miss the slew limit at eleven pad pins.
