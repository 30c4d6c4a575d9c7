Release 2.0: spare cells and the first layouts
==============================================

Release 2.0 is a new layout from the RTL with the tap hold folded in and 42
islands of spare cells (specification, Spare cells). This record gives the
layouts that decided the island placement, the two repairs that the first
layouts needed, and the candidate that went to sign-off. Every layout ran the
whole flow from synthesis (``make layout`` with its own ``FLOW_WORK``) unless
the row says otherwise, the first ones on six or eight threads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - islands
     - outcome
   * - ``layout-s1``
     - staggered grid, pitch 330 um, and the bands between macros; 20 um from
       the core edge; no gap filling
     - ``core_clk`` tree 17 levels, 3.38 ns at the tree stage. Routed setup
       -0.034 ns on three LMS weight ends of lane 3. Spare check: reach
       764 um, from a cell of the north strip, where no grid line falls.
       Sign-off on this layout (``signoff-s1``, logic and timing groups)
       stopped on a netlist that named a tie net and its tie cell alike
       (``spare_chana0_hi``); the nets were renamed ``*_low_net`` and
       ``*_high_net``. ``constrained`` and ``clocks`` passed with the spare
       flip-flops on the trees.
   * - ``layout-s2``
     - pitch 500 um, bands, then the row points farthest from any island
       until 42 islands; 20 um from the edge
     - Reach over the rows 369 um, but the ``core_clk`` tree came out 21
       levels deep, 4.315 ns. Global route's functional repair stripped the
       seven delay cells that the shift stage had put on ``rst_n`` (the
       functional constraints take no hold from ``rst_n`` and hold
       ``scan_en`` low, so those cells look useless there). The routed shift
       rounds then met 2.5 ns hold misses at every reset pin, padded 2,610
       ends and left 958: 3,378 hold buffers (7.43%), utilization 52.66%.
   * - ``layout-s3``
     - as ``layout-s2``, to global route
     - The shift stage's new cells are kept from later repairs (1,257
       cells). Shift hold into ``u_core.u_core_reset.stage2`` at global
       route went from -2.685 to +0.970 ns. The tree is the same as
       ``layout-s2``'s, so the tree builder is deterministic here.
   * - ``cts-s3d``
     - ``layout-s3``'s placement, tree builder given
       ``-distance_between_buffers 100``
     - 54 levels, 6.5 ns. Not pursued.
   * - ``layout-s4``
     - as ``layout-s2``, 60 um from the edge
     - 20 levels, 3.679 ns at the tree stage. Routed setup -0.057 ns,
       cured by the new setup repair of the functional routed round
       (+0.103 ns, one cell resized). Utilization 51.99%, spare check
       passed, reach 388 um.
   * - ``layout-s5``
     - as ``layout-s2``, with an island allowed only within 150 um of a
       register
     - Reach over the rows 932 um (whole strips lost their islands) and
       still 21 levels, 3.876 ns. Not pursued.
   * - ``layout-s6``
     - as ``layout-s4``, with the committed scripts (the routed repair also
       reroutes the nets of resized cells)
     - The candidate: see below.
   * - ``layout-s7``
     - as ``layout-s6``, with the gap filling aimed at logic cells (global
       placement's places) in place of row points
     - Reach over the cells 345 um at placement, but 22 levels and 4.311 ns
       at the tree stage. Stopped during the fill, and the row points kept.

Islands and the clock tree
--------------------------

Spare flip-flops are sinks of the clock root of their nearest register, so
the tree builder balances them with the rest. Islands in empty corners of the
south strip, up to 650 um from any register, came with deeper trees
(``layout-s2``: every sink about 1 ns later, the same spread), but limiting
islands to the neighbourhood of registers (``layout-s5``) gave no better
tree and a much worse reach. The depth of the tree moves by up to 0.9 ns with
small changes of the island set (17 to 22 levels over these runs), so we kept
the set that met the specification's 3.5 ns and 0.6 ns with the reach that the
budget gives, and say so. The limits leave little room on ``layout-s6``:
insertion 3.438 ns and skew 0.582 ns (``scripts-s6``).

Repairs
-------

Two repairs came from these layouts and are in the flow:

- The shift hold stage (``flow/shift_hold.tcl``) marks every cell it adds
  ``dont_touch``. Before, a functional repair could remove them as dead
  weight.
- The functional rounds of the routed repair (``flow/eco.tcl``) run
  ``repair_design`` with a 10% slew margin and ``repair_timing -setup`` with
  a 0.05 ns margin before the hold padding. On ``layout-s1`` routing had
  taken three weight paths of lane 3 from +0.56 ns at global route to
  -0.03 ns: small gates drove long wires (a ``nand2_1`` with 0.076 pF and a
  0.735 ns slew). ``signoff-s1`` also found four SRAM enable pins 9 ps over
  their slew limit, which the slew repair now covers. The nets of resized
  cells are routed again.

Checks of the spare check and the floorplan check
-------------------------------------------------

``scripts/spare_check.tcl`` failed, as it should, on two copies of
``layout-s6``'s final DEF: with one NAND input moved to the next island's tie
net ("spare_grid0_nand/A is not on a tie of island grid0") and with one
island removed (41 islands, and the chain broken where its flip-flop was).
The floorplan check failed on a placed DEF with one spare NAND moved into the
60 um edge band ("spare_grid0_nand is in the band along the core edge").

Sign-off's structure, equivalence and RTL checks passed on ``layout-s2``
with the spares in the netlist and no entry for them in the configuration
(``signoff-s2``: ``structure`` 7 of 7, ``equiv`` 6 of 6, ``rtl`` 7 of 7). Our
own equivalence of the placed netlist passed on ``layout-s4``'s detailed
placement (``equivalence-s4``).

The candidate
-------------

``layout-s6`` ran the whole flow from the RTL in 11 min 32 s on eight
threads. ``signoff-s6`` (``signoff run signoff/tarawa_abc.toml -j 8 --record``
on it) ended ``SIGNOFF PASS``, 30 checks passed, and renewed
``runs/signoff.csv``. ``scripts-s6`` (``make signoff_scripts``) and
``handoff-s6`` (``make handoff handoff_timing_check handoff_equivalence
integration_notes``) passed on it, as did ``corr-s6``
(``scripts/timing_correlation.py``), which had failed on release 1.0 at one
port path.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (``signoff-hold1``, ``scripts-hold1``)
     - release 2.0 (``signoff-s6``, ``scripts-s6``)
   * - logic cells (sign-off), placed cells
     - 35,198; 43,834
     - 35,198; 44,816
   * - utilization
     - 51.85%
     - 51.99%
   * - setup, slow, functional / shift
     - +0.460 / +1.223 ns
     - +0.106 / +0.411 ns
   * - hold, fast, functional / shift
     - +0.101 / +0.102 ns
     - +0.101 / +0.100 ns
   * - ``core_clk`` flip-flops, insertion at the slow corner (skew with the SRAMs)
     - 2.903 to 3.054 ns (0.159 ns)
     - 2.856 to 3.438 ns (0.582 ns)
   * - bin SRAM / template SRAM clock pins, insertion at the slow corner
     - 1.967 to 1.998 / 2.109 to 2.153 ns
     - 2.036 to 2.308 / 2.234 to 2.236 ns
   * - ``adc_clk`` flip-flops, insertion (skew)
     - 1.851 to 1.948 ns (0.098 ns)
     - 1.655 to 1.878 ns (0.223 ns)
   * - ``host_clk`` flip-flops, insertion (skew)
     - 2.000 to 2.494 ns (0.494 ns)
     - 2.151 to 2.730 ns (0.579 ns)
   * - hold buffers (own script)
     - 1.12%
     - 1.46%
   * - power on the workload
     - 38.807 mW
     - 39.223 mW
   * - static IR drop, VDD / VSS
     - 0.107% / 0.143%
     - 0.134% / 0.143%
   * - scan chains
     - 965, 966, 964, 965
     - 975, 976, 975, 976
   * - spare islands, area, reach
     - none
     - 42, 5,334 um2, 388 um

Setup is lower than release 1.1's in both modes, though met at every corner.
The functional end is a lane 3 weight path (``u_core.gen_lane[3].u_canceller.error[9]``
to ``u_lms.weights[19]``); the routed setup repair left it at +0.103 ns in our
timing and sign-off reads +0.106 ns. We did not find out how much of the loss
against release 1.1 comes from the deeper tree and how much from the placement
round the islands.
