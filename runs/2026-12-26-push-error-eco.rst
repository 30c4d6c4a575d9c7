Release 2.1: the push error ECO in metal alone
==============================================

Release 2.1 adds the ``push_error`` setting (interface, Settings;
specification, Release 2.1: push error) as a change in metal alone on release
2.0's final routed database. This record gives the ECO run, the sign-off of
the ``tarawa_abc_push_error`` level on its layout, the checks around them,
and an analysis of release 2.0's setup margin for the next base.

Runs
----

- ``eco-p1``: ``make push_error_eco`` with the scripts of
  ``eco/push_error/layout`` (as committed in ``cc2973f``) on a copy of
  ``layout-s6``'s flow folder, which is release 2.0's layout (the clean
  build ``release-2.0`` gave the same DEF and GDS). Eight threads.
- ``load-check-p1``: ``make push_error_load_check_test`` on the same start
  database.
- ``mask-p1`` and ``spares-p1``: ``make mask_compare`` and ``make
  check_spares`` with the used-cell list, on ``eco-p1``'s GDS and DEF.
- ``frozen-probe``: ``signoff run signoff/tarawa_abc_push_error.toml --only
  frozen`` on a copy of ``eco-p1``'s final DEF with one decap cell
  (``FILLER_0_1001``, ``sg13g2_decap_8``) swapped for ``sg13g2_fill_8``.
- ``signoff-pe1`` and ``signoff-pe2``: sign-off of the level with ``--only``
  (structure, antenna, equivalence, frozen, electrical, slack and clocks,
  then every check outside the function group and faults) on ``eco-p1``,
  with the patched RTL synthesized outside the copy.
- ``split-s6`` and ``split-hold1``: ``make setup_split`` on the outputs of
  ``signoff-s6`` and ``signoff-hold1`` (below).
- ``proofs-pe``: ``make push_error_proofs push_error_proof_controls`` on the
  patched RTL: both proof runs pass (k-induction at depth 1, four covers
  reached) and the four controls end in counterexamples, 21 s and 28 s.

The ECO
-------

The stage reads release 2.0's ``6_final.odb`` and leaves it as it is. Each
step saves its own database in the flow's ``push_error`` variant. The steps
are: timing of release 2.0 in both modes; the plan (pins, island, branches
and the load check, ``plan.tcl``) and the rewiring with the incremental
global route (``edit.tcl``); the detailed route of the changed nets, with an
antenna and rule check of the whole layout (``route.tcl``); timing after, in
both modes on extracted wires; the seal ring, the flow's final report and
GDS merge; metal fill and device fill, as in release 2.0. The figures below
are the stage's own reports (``build/flow/reports/.../push_error`` and
``build/flow/push_error_final/eco_report.txt``) for ``eco-p1``.

Pins and island
~~~~~~~~~~~~~~~

The four design pins, found by query::

   error flag D     u_core.u_sequencer.error_flag$_DFF_PN0_/D     (1773.2, 686.3) on net _33572_
   ignored event Q  u_core.u_sequencer.ignored_event$_DFF_PN0_/Q  (1237.5, 1193.0)
   load enable      _66387_/Y                                     (1634.4, 1173.7) on net _33566_
   read data bit 1  u_core.u_host.u_command_fifo.read_data[1]$_DFFE_PN0P_/Q (1763.0, 1029.7)
   centroid (1602.0, 1020.7)

Synthesis built ``cfg_hold_taps``'s load as ``a22oi`` and inverters round a
hold level (``_33565_``), so the stage evaluates the cone in front of its D
pin to find the net that selects the new data, finds the hold level, and
takes the inverter behind it (``_33566_``) as the load enable.

32 of the 42 islands have their flip-flop on the ungated ``core_clk`` root.
The nearest to the centroid are ``chana0`` (396.5 um), ``grid5`` (502.5 um)
and ``col1`` (631.1 um). ``chana0``, in averager channel A, was chosen. Its
cells lie 146.5 um from the ignored event, 291.6 um from the load enable,
564.2 um from read data bit 1 and 917.8 um from the error flag.

Branches and the load check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each signal is taken from its nearest branch with room under the fanout
limit of 8: the load enable from ``_33566_`` itself (1 load before), read
data bit 1 from the buffered branch ``net10210`` (1 load), the ignored event
from ``net6273`` (3 loads), and the reset from ``net7309``, 10 um from the
flip-flop, a branch of the core reset tree (root
``u_core.u_core_reset.u_bypass``) with 5 loads. 113 of the tree's 587
branches of that polarity were full. The load check before the edit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - net
     - loads before
     - loads after
     - change
   * - ``_33566_`` (load enable)
     - 1
     - 2
     - mux ``S``
   * - ``net10210`` (read data bit 1)
     - 1
     - 2
     - mux ``A1``
   * - ``net6273`` (ignored event)
     - 3
     - 4
     - AOI ``A1``
   * - ``net7309`` (core reset)
     - 5
     - 6
     - flip-flop ``RESET_B``
   * - ``scan_q_1_211`` (the spare flip-flop's ``Q``)
     - 1
     - 3
     - mux ``A0``, AOI ``A2``
   * - ``_33572_`` (the error flag's old next state)
     - 1
     - 1
     - AOI ``B1`` in place of the flag's ``D``
   * - ``spare_chana0_low_net``
     - 8
     - 4
     - NAND and NOR inputs left
   * - ``spare_chana0_high_net``
     - 5
     - 0
     - kept without wires, for a later change

``load-check-p1`` joined seven inputs of other islands' NAND and NOR gates to
``_33566_``, which has no branch, and ran the plan again: it stopped before
any edit with ``[ERROR FLW-2111] spare_chana0_mux/S can take _33566_ from no
branch with room under the fanout limit of 8: _33566_ (8 loads)``.

Rewiring and route
~~~~~~~~~~~~~~~~~~

The stage cleared the dont_touch mark on the four used cells and the
island's two tie nets, then moved 13 pins: the mux's ``S``, ``A1``, ``A0`` and
``X``, the flip-flop's ``D`` and ``RESET_B``, the AOI's four pins, the
inverter's two and the error flag's ``D``. It checks that no cell, master,
place or orientation changed. The incremental global route and the detailed
route took 2 s and 3 s. The router left no violation, found no antenna
fault, and moved two neighbouring nets (``_12543_`` and ``_12711_``), so 10
nets were rerouted and 3 are new.

Timing
~~~~~~

Timing before and after on extracted wires (the stage's own timing, which
correlates with sign-off's within a few picoseconds; runs/, correlation),
worst over the clocks, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - mode
     - check
     - release 2.0
     - ``eco-p1``
     - end after
   * - func
     - setup, slow
     - +0.103
     - +0.103
     - lane 3 weight register
   * - func
     - hold, fast
     - +0.101
     - +0.101
     - bins SRAM data input
   * - shift
     - setup, slow
     - +0.410
     - +0.410
     - ``high_data[7]`` scan enable
   * - shift
     - hold, fast
     - +0.100
     - +0.100
     - readout FIFO read data

The new paths, worst slack in ns (before: the same pins as release 2.0 has
them, where the spare flip-flop's ``D`` is tied):

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - path
     - check
     - release 2.0
     - ``eco-p1``
   * - into the error flag, func
     - setup, slow
     - +7.419
     - +5.042
   * - into the error flag, func
     - hold, fast
     - +0.262
     - +0.461
   * - into the spare flip-flop, func
     - setup, slow
     - 
     - +6.715
   * - into the spare flip-flop, func
     - hold, fast
     - 
     - +0.274
   * - out of the spare flip-flop, func
     - setup, slow
     - 
     - +7.515 (to the error flag)
   * - into the spare flip-flop, shift
     - hold, fast
     - +0.207
     - +0.206 (scan input)
   * - through any changed net, func
     - setup, slow
     - 
     - +2.021 (``count_ignored[30]``)
   * - through any changed net, func
     - hold, fast
     - 
     - +0.274

The changed nets after the route (slew at the driver, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 16 32

   * - net
     - loads
     - slew (ns)
     - length (um)
     - driver
   * - ``_33572_`` (old next state)
     - 1
     - 1.641
     - 915.9
     - ``_66393_`` (``nand2_1``)
   * - ``push_error_flag_next``
     - 1
     - 0.585
     - 922.2
     - spare ``inv_2``
   * - ``net10210`` (read data bit 1)
     - 2
     - 0.550
     - 1,271.6
     - ``max_cap10210`` (buffer)
   * - ``net6273`` (ignored event)
     - 4
     - 0.620
     - 1,103.4
     - ``rebuffer6273`` (buffer)
   * - ``_33566_`` (load enable)
     - 2
     - 0.323
     - 296.4
     - ``_66387_`` (inverter)
   * - ``push_error_flag_n``
     - 1
     - 0.332
     - 2.7
     - spare ``a21oi``
   * - ``net7309`` (core reset)
     - 6
     - 0.237
     - 63.4
     - ``rebuffer7309`` (buffer)
   * - ``scan_q_1_211`` (spare ``Q``)
     - 3
     - 0.121
     - 29.4
     - spare flip-flop
   * - ``push_error_next``
     - 1
     - 0.088
     - 20.0
     - spare ``mux2``

Every slew lies under the 2.5 ns limit, so no other spare cell was needed.
The longest are those the plan expected: the island lies 918 um from the
error flag, so its old next-state net runs to the island and the spare
inverter drives the result back.

Finish, masks and spares
~~~~~~~~~~~~~~~~~~~~~~~~

No cell changed, so the fill and decap cells stand as release 2.0 placed
them and the routed database goes straight to the flow's finish step. The
seal ring, the final report and the GDS merge are release 2.0's steps, and
so are the metal fill of the kit's script and our Activ and GatPoly fill. The
stage took 551 s, 427 of them in the final step with the metal and device
fill.

``mask-p1`` compared ``eco-p1``'s GDS with release 2.0's, 58 layers in 26 s:
12 differ, Metal2 to Metal5 (drawing and fill) and Via1 to Via4. Metal1 and
every other layer are identical, the fill on Activ and GatPoly among them.
The comparison was seen to fail on copies of release 2.0's GDS with one
Activ fill box moved by 0.2 um, one cell instance moved by a site, a GatPoly
edge moved by 10 nm inside a cell, a TopMetal2 fill array deleted and a
label renamed, and to pass on copies that differ only in metal and vias or
only in hierarchy. The metal fill changed only inside the box of the rerouted
nets' wiring changes.

``spares-p1``: the used cells are connected as the stage's list gives (16
connections), the other cells of ``chana0`` still sit on its ties, and the 41
fully spare islands keep release 2.0's rules. The reach of what is left is
388.1 um, as before, since ``chana0`` is not the nearest island of the cell
that sets it. The check was seen to fail on a listed connection that the DEF
lacks, on a used cell with a connection the list leaves out, and on a spare
gate wired without being listed.

``frozen-probe``: sign-off's frozen check failed ``base_layers`` on the
swapped decap cell (``FILLER_0_1001 (sg13g2_decap_8 gone ...),
FILLER_0_1001 (sg13g2_fill_8 new ...)``), so it does see fill and decap
cells in a metal-only change, and no ``tool:`` row is needed.

Sign-off of release 2.1
-----------------------

``signoff-pe`` ran ``signoff run signoff/tarawa_abc_push_error.toml -j 8
--record`` on ``eco-p1``, with the patched RTL synthesized by ``make
push_error_synth`` as the reference netlist (36,884 cells, the same netlist
as an earlier run outside the copy). It ended ``SIGNOFF PASS`` with 31 checks
passed in 60 minutes and wrote the level's rows into ``runs/signoff.csv``::

   PASS  bench        17 of 17 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  frozen       6 of 6 items passed, 268 s
   PASS  rtl          7 of 7 items passed, 852 s
           note: not a full proof: 399 of 14747 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2717 s
           note: survivor 24 (all), survivor 92 (control), survivor 100 (control)
   PASS  drc          3 of 3 items passed, 3403 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 161 s
   SIGNOFF PASS tarawa_abc_push_error: 31 passed; not applicable: rebuilt, levels, record

The frozen table kept ports, base layers, the clock tree, pins, pin order and
the outline against release 2.0's final DEF with no ``except`` entry, and
the goals gave 0 cells added, removed, resized and moved and 13 nets
rerouted (at most 20). The mutant draw left the survivors of release 2.0,
24, 92 and 100, on the patched lines. ``make push_error_mutant_proofs`` ran
release 2.0's proofs on the patched RTL (each passed, 109 s in all) and
``make push_error_mutant_proof_controls`` the controls (each ended in a
counterexample). ``signoff-m1`` ran the function checks and faults at level
``tarawa_abc`` with the ``domain_resets`` run: bench 17 of 17, coverage,
gatesim 24 of 24, mutants (the same three survivors) and faults 10 of 10
passed, in 24 minutes.

``scripts-pe`` (``make push_error_signoff_scripts``) passed every own
script on the ECO's layout and netlist: utilization 51.99%, clock insertion
3.438 ns and skew 0.582 ns, hold buffers 1.46%, current density, TopMetal2
spacing, clock-pin slew in both modes at three corners, the four-state
start-up (0 unknown of 6,160 samples), the scan chains (975, 976, 975 and
976 flip-flops, every chain flushed with 0 mismatches), signal layers,
cells without a load, the spare check with the used-cell list, and the mask
comparison. ``handoff-pe`` wrote and read back every hand-off view, passed
the board budgets and the view-against-flat check (views from 7 ps tighter
to 2 ps kinder than flat timing) and proved the hand-off netlist equal to the
patched RTL.

Against release 2.0, from ``signoff-s6`` and ``signoff-pe``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - release 2.1
     - change
   * - setup slack, func, slow (ns)
     - +0.1056
     - +0.1056
     - 0
   * - setup slack, shift, slow (ns)
     - +0.4108
     - +0.4105
     - -0.0003
   * - hold slack, func, fast (ns)
     - +0.1007
     - +0.1007
     - 0
   * - hold slack, shift, fast (ns)
     - +0.0999
     - +0.0999
     - +0.0001
   * - registers in the netlist
     - 3,860
     - 3,861
     - the spare flip-flop
   * - timed endpoints
     - 23,564
     - 23,568
     - +4
   * - placed cells, cell area (um2), utilization
     - 44,816, 633,665, 51.99%
     - 44,816, 633,665, 51.99%
     - 0
   * - wire length (um), vias
     - 2,652,549, 334,136
     - 2,654,707, 334,214
     - +2,158, +78
   * - wire capacitance, slow (pF)
     - 414.12
     - 414.70
     - +0.58
   * - power on the workload (mW)
     - 39.223
     - 39.224
     - +0.001
   * - IR drop, worst rail
     - 0.143%
     - 0.143%
     - 0
   * - clock insertion, core_clk skew
     - 3.438 ns, 0.582 ns
     - 3.438 ns, 0.582 ns
     - 0
   * - fully spare islands, reach
     - 42, 388 um
     - 41, 388 um
     - ``chana0`` used

Nothing failed or was waived, and the DRC ran with the kit's extra rules.

Release 2.0's setup margin
--------------------------

Release 2.0 met functional setup by +0.106 ns, against +0.460 ns for release
1.1, and its ``core_clk`` tree came out deeper, so the next base needs to
know which took the margin. ``scripts/setup_split.tcl`` (``make
setup_split``) reads a sign-off run's final netlist and slow-corner SPEF with
the functional constraints as sign-off's timer does, splits each of the N
worst paths into data delay (launch clock pin to data pin), launch and
capture latency, skew, CRPR, uncertainty and setup time, and stops unless its
worst slack is within 1 ps of the run's own figure and the terms add back up
to the timer's required times. It was seen to stop on the typical Liberty,
on a report with the figure moved by 1.5 ps and on the wrong constraints
file. ``split-s6`` ran it on ``signoff-s6``'s output, ``split-hold1`` on
``signoff-hold1``'s with release 1.1's constraints, each in about 20 s.

Release 2.0's ten worst paths all run into lane 3's LMS weight registers,
nine of them from ``u_canceller.error[9]`` (ns):

::

   ==  ============  ======================  ======  =====  ======  =======  ======  =====  =====
   #   endpoint      startpoint              slack   data   launch  capture  skew    CRPR   setup
   ==  ============  ======================  ======  =====  ======  =======  ======  =====  =====
   1   weights[19]   u_canceller.error[9]    +0.106  8.891  3.438   3.183    -0.255  0.237  0.394
   2   weights[20]   u_canceller.error[9]    +0.111  8.871  3.438   3.183    -0.255  0.237  0.408
   3   weights[24]   u_canceller.error[9]    +0.125  8.850  3.438   3.170    -0.267  0.237  0.403
   4   weights[28]   u_canceller.error[9]    +0.127  8.876  3.438   3.170    -0.268  0.237  0.374
   5   weights[22]   u_canceller.error[9]    +0.131  8.846  3.438   3.170    -0.268  0.237  0.401
   6   weights[14]   u_lms.tap_step_c4[0]    +0.168  8.667  3.410   3.112    -0.297  0.237  0.514
   7   weights[26]   u_canceller.error[9]    +0.172  8.817  3.438   3.170    -0.268  0.237  0.389
   8   weights[30]   u_canceller.error[9]    +0.186  8.834  3.438   3.170    -0.268  0.237  0.357
   9   weights[27]   u_canceller.error[9]    +0.191  8.840  3.438   3.170    -0.268  0.237  0.347
   10  weights[32]   u_canceller.error[9]    +0.192  8.812  3.438   3.170    -0.268  0.237  0.373
   ==  ============  ======================  ======  =====  ======  =======  ======  =====  =====

The same endpoints in release 1.1 (``split-hold1``):

::

   ==  ============  ======================  ======  =====  ======  =======  ======  =====  =====
   #   endpoint      startpoint              slack   data   launch  capture  skew    CRPR   setup
   ==  ============  ======================  ======  =====  ======  =======  ======  =====  =====
   1   weights[19]   u_lms.tap_step_c4[0]    +0.610  8.316  3.207   2.790    -0.417  0.282  0.347
   2   weights[20]   u_lms.tap_step_c4[0]    +0.606  8.320  3.207   2.790    -0.417  0.282  0.347
   3   weights[24]   u_lms.tap_step_c4[0]    +0.608  8.315  3.207   2.791    -0.416  0.282  0.350
   4   weights[28]   u_lms.tap_step_c4[0]    +0.601  8.326  3.207   2.797    -0.410  0.282  0.353
   5   weights[22]   u_lms.tap_step_c4[0]    +0.592  8.329  3.207   2.790    -0.417  0.282  0.350
   6   weights[14]   u_lms.tap_step_c4[1]    +1.099  7.824  3.207   2.795    -0.412  0.282  0.354
   7   weights[26]   u_lms.tap_step_c4[0]    +0.602  8.318  3.207   2.789    -0.418  0.282  0.352
   8   weights[30]   u_lms.tap_step_c4[0]    +0.623  8.310  3.207   2.797    -0.410  0.282  0.346
   9   weights[27]   u_lms.tap_step_c4[0]    +0.629  8.298  3.207   2.790    -0.417  0.282  0.346
   10  weights[32]   u_lms.tap_step_c4[0]    +0.640  8.296  3.207   2.797    -0.410  0.282  0.344
   ==  ============  ======================  ======  =====  ======  =======  ======  =====  =====

Release 1.1's +0.460 ns was on the readout outputs against ``rd_clk``, which
release 2.0 meets by +0.496 ns; its worst ``core_clk`` path had +0.580 ns.
Endpoint by endpoint release 2.0 lost 0.43 to 0.93 ns: data delay grew by
0.50 to 0.84 ns and setup time by up to 0.16 ns, while skew and CRPR gave
back 0.07 to 0.12 ns. The worst path term by term:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``error[9]`` to ``weights[19]``
     - release 1.1
     - release 2.0
     - change in slack
   * - data delay
     - 7.828
     - 8.891
     - -1.063
   * - launch latency
     - 3.109
     - 3.438
     - 
   * - capture latency
     - 2.790
     - 3.183
     - 
   * - skew
     - -0.319
     - -0.255
     - +0.064
   * - CRPR
     - 0.207
     - 0.237
     - +0.031
   * - setup
     - 0.347
     - 0.394
     - -0.047
   * - slack
     - +1.121
     - +0.106
     - -1.015

The deeper tree moved launch and capture alike (+0.33 and +0.39 ns), so it
helped these paths a little. The data delay grew in the fan-out of
``error[9]``: from the launch clock pin to the first logic gate the path
takes 1.180 ns in release 1.1 and 2.255 ns in release 2.0, and the rest
6.648 and 6.636 ns (``report_checks -fields {cap slew fanout}``, fanout,
capacitance in pF, slew, delay and arrival in ns):

::

  release 1.1
     2    0.0162    0.0747    0.2429    3.8862 ^ fanout9437/X (sg13g2_buf_2)
     7    0.0334    0.0759    0.1926    4.0787 ^ fanout13985/X (sg13g2_buf_4)
     6    0.0464    0.0958    0.2094    4.2882 ^ rebuffer8708/X (sg13g2_buf_4)
  release 2.0
     3    0.1100    0.1818    0.1799    4.0485 ^ rebuffer9115/Y (sg13g2_inv_4)
     4    0.0256    0.1071    0.1868    4.2353 v _35949_/Y (sg13g2_inv_2)
     5    0.1727    1.0737    0.8474    5.0828 ^ rebuffer13551/Y (sg13g2_inv_1)
     2    0.0337    0.4091    0.6099    5.6927 v rebuffer13552/Y (sg13g2_inv_1)

``rebuffer13551`` drives 0.173 pF over a net of 846 um half-perimeter, whose
loads lie in one band of rows at y = 2,160 um from x = 1,128 to 1,966 um. The
wire's own RC delay stays small along the whole path (0.094 ns, against
0.046 ns in release 1.1), so the cost shows up as the delay of small cells
driving long wires, as on ``layout-s1``'s lane 3 weight paths.

The margin was taken by the placement and buffering of lane 3's error
bits into the LMS update, not by the clock tree. What the split leaves out:
only functional setup at the slow corner was split; data delay includes the
cells' delay into wire load, so placement can't be told from the repair's
choice of cells; the two netlists name their cells differently, so stages
were matched by their place in the path; and the band of rows that holds
these loads also holds island ``chanb0``, which was not checked as a cause.
