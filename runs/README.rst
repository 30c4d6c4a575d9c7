Runs
====

Each row is one run that decided something. Setup and hold are core_clk's at
the slow and the fast corner, with 5% derates and the specification's
uncertainties, from the flow's own report unless the row says sign-off. DRC
counts the router's violations, or sign-off's deck where it ran. Area is the
standard-cell area without fill cells. A dash means the run did not reach or
measure that figure.

.. list-table::
   :header-rows: 1
   :widths: 16 9 12 9 8 8 8 10 12 8

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area (um2), utilization
     - record
   * - sizing
     - ``c986d14``
     - synthesis, TAPS 1 to 3
     - met by 0.29 to 0.38 (estimate)
     - 
     - 
     - 
     - 
     - 23,615 to 50,222 cells
     - sizing
   * - first placement
     - ``e79d89a``
     - detailed placement
     - -0.27
     - -76.19
     - 
     - 
     - 
     - 53.0%
     - placement
   * - constraints fixed
     - ``4558b1b``
     - detailed placement
     - +0.46
     - 0 (core)
     - 
     - 
     - 
     - 594,033, 52.8%
     - constraints
   * - clock trees
     - ``4558b1b``
     - clock trees
     - +0.52
     - 0
     - +0.10
     - 
     - 
     - 618,587
     - clock trees
   * - first outline, routed
     - ``4558b1b``
     - GDS
     - +0.486 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 0
     - 0 (router)
     - 625,035, 53.35%
     - routing
   * - ``signoff-first``
     - ``4558b1b``
     - full sign-off
     - +0.486
     - 0
     - +0.106
     - 0
     - 857 (wells)
     - 624,965, 53.35%
     - RTL freeze
   * - clock trunk trial
     - ``df407eb``
     - global route
     - +0.564
     - 0
     - +0.130
     - 0
     - 
     - 
     - clock trunk
   * - freeze outline
     - ``fe9a431``
     - GDS
     - +0.566 (global route)
     - 0
     - +0.110 (global route)
     - 0
     - 0 (router)
     - 623,647, 51.83%
     - RTL freeze
   * - ``signoff-freeze``
     - ``fe9a431`` (layout), ``d412235`` (configuration)
     - full sign-off
     - +0.272
     - 0
     - +0.029 (shift)
     - 0
     - 0
     - 623,647, 51.83%
     - sign-off at freeze
   * - ``scripts-freeze``
     - ``d412235``
     - own sign-off scripts
     - 
     - 
     - 
     - 
     - 
     - 51.83%
     - sign-off at freeze
   * - ``ci-freeze``
     - ``5438a8a``
     - ``make test`` from a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ``corr-freeze``
     - ``fe9a431`` (layout)
     - our routed timing of the freeze layout against ``signoff-freeze``
     - +0.490
     - 
     - +0.110
     - 
     - 
     - 
     - correlation
   * - ``layout-n1``
     - working tree before ``e75753e`` (bond pad abstract, cut resistance)
     - GDS
     - +0.534
     - 0
     - +0.117
     - 0
     - 0 (router)
     - 622,397, 51.9%
     - correlation
   * - ``timing-n1``
     - as ``layout-n1``
     - sign-off parasitics, slack, clocks, electrical
     - +0.376 (sign-off)
     - 
     - -0.024 (shift, sign-off)
     - 
     - 
     - 
     - correlation
   * - ``layout-n2``
     - ``a9887c8``
     - GDS
     - +0.376
     - 0
     - +0.102
     - 0
     - 0 (router)
     - 622,575, 51.9%
     - correlation
   * - ``timing-n2``
     - ``a9887c8``
     - sign-off timing groups
     - +0.376 (sign-off)
     - 
     - +0.102 (sign-off)
     - 
     - 
     - 
     - correlation
   * - ``check-n2``
     - ``a9887c8``
     - sign-off without the function groups, stopped in DRC
     - 
     - 
     - 
     - 
     - 
     - 
     - pad straps
   * - ``layout-n3``
     - ``52e7a5a``
     - GDS
     - +0.668
     - 0
     - +0.110
     - 0
     - 0 (router)
     - 623,938, 51.9%
     - pad straps
   * - ``check-n3``
     - ``52e7a5a``
     - sign-off without the function groups, stopped in DRC
     - met (sign-off)
     - 
     - met (sign-off)
     - 
     - 
     - 
     - pad straps
   * - ``record-n3``, ``scripts-n3``
     - ``52e7a5a``
     - recorded sign-off, stopped after IR; own scripts
     - +0.463 (sign-off)
     - 
     - +0.103 (shift, sign-off)
     - 
     - 
     - 
     - host skew
   * - ``layout-n4``
     - ``01c0351``
     - GDS, from the tree stage on ``layout-n3``'s placement
     - +0.580
     - 0
     - +0.101
     - 1 (Metal4, global route)
     - 0 (router)
     - 624,834, 51.9%
     - host skew
   * - ``timing-n4``
     - ``01c0351``
     - sign-off timing groups
     - +0.460 (sign-off)
     - 
     - +0.101 (sign-off)
     - 
     - 
     - 
     - host skew
   * - ``signoff-n4``
     - ``01c0351`` (layout)
     - full sign-off, ``--record``
     - +0.460 (sign-off)
     - 0
     - +0.101 (sign-off)
     - 
     - 0 (deck)
     - 624,834, 51.85%
     - release 1.0
   * - ``scripts-n4``, ``handoff-n4``
     - ``01c0351`` (layout)
     - own sign-off scripts, hand-off views and note
     - 
     - 
     - 
     - 
     - 
     - 51.84%
     - release 1.0
   * - ``mutants-bench``
     - ``a65cb0c``
     - bench and mutants groups
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants
   * - ``ci-closure``
     - ``28f7a8f``
     - ``make test`` from a clean clone, 5 min 42 s
     - 
     - 
     - 
     - 
     - 
     - 
     - this table
   * - ``ci-1.0``
     - ``86089f8``
     - ``make test`` from a clean clone
     - 
     - 
     - 
     - 
     - 
     - 
     - release 1.0
   * - ``release-1.0``
     - ``86089f8``
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
     - +0.4605 (sign-off)
     - 0
     - +0.10084 (sign-off)
     - 
     - 0 (deck)
     - 
     - release 1.0
   * - ``corr-outlier``
     - ``1e9af3d``
     - both timers' reports of the one correlation outlier on ``layout-n4``
     - 
     - 
     - 
     - 
     - 
     - 
     - correlation
   * - ``clock-edges``
     - ``1e9af3d``
     - sign-off's slow-corner timing of ``layout-n4`` with 3.5 ns edges at the clock pads
     - +0.324 (``rd_clk``)
     - 
     - 
     - 
     - 
     - 
     - integration note, Clocks
   * - ``rtl-repeat``
     - ``1e9af3d``
     - ``signoff run --only rtl`` again on ``layout-n4``: 395 points on random cycles, same list
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants
   * - ``bench-hold``
     - ``286a2cb``
     - ``signoff run --only design,bench`` (and coverage, mutants) of ``tarawa_abc_hold``: 12 runs, 19.9 s
     - 
     - 
     - 
     - 
     - 
     - 
     - tap hold ECO
   * - ``faults-hold``
     - ``286a2cb``
     - ``signoff run --only faults``: 10 of 10 deliberate faults caught
     - 
     - 
     - 
     - 
     - 
     - 
     - tap hold ECO
   * - ``proofs-hold``
     - ``6fa5bee``
     - ``make hold_proofs hold_proof_controls``: 4 proofs pass, 4 controls fail as they must
     - 
     - 
     - 
     - 
     - 
     - 
     - tap hold ECO
   * - ``eco-dev3``
     - ``b8d1b3d``
     - ``make hold_eco`` on a copy of ``layout-n4``
     - +0.464
     - 0
     - +0.101
     - 
     - 0 (router)
     - 625,059, 51.85%
     - tap hold ECO
   * - ``signoff-hold1``
     - ``b8d1b3d``
     - full sign-off of ``tarawa_abc_hold`` on ``eco-dev3``, ``--record``
     - +0.4605 (sign-off)
     - 0
     - +0.10092 (sign-off)
     - 
     - 0 (deck)
     - 
     - tap hold ECO
   * - ``scripts-hold1, handoff-hold1``
     - ``647f88c``
     - own scripts; hand-off views, their checks and the netlist proof on ``eco-dev3`` and ``signoff-hold1``
     - 
     - 
     - 
     - 
     - 
     - 
     - tap hold ECO
   * - ``ci-1.1``
     - ``16b518b``
     - ``make test`` from a clean clone, 7 min 58 s
     - 
     - 
     - 
     - 
     - 
     - 
     - release 1.1
   * - ``release-1.1``
     - ``16b518b``
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, both levels, 112 min
     - +0.4605 (sign-off, both levels)
     - 0
     - +0.10084 / +0.10092 (sign-off)
     - 
     - 0 (deck)
     - 
     - release 1.1
   * - ``bench-2.0``, ``faults-2.0``, ``mutants-2.0``, ``proofs-2.0``
     - ``22171f5``
     - bench with the three new hold cases; ``signoff run --only faults`` with the ten hold faults against ``rtl/``; ``--only mutants``; ``make hold_proofs hold_proof_controls mutant_proofs mutant_proof_controls``
     - 
     - 
     - 
     - 
     - 
     - 
     - spare cells (sources)
   * - ``layout-s1``
     - working tree before ``44d338f``
     - routed; grid of 330 um and bands, no gap filling
     - -0.034
     - -0.081
     - +0.116
     - 
     - 0
     - 631,582, 51.96%
     - spare cells
   * - ``layout-s2``
     - working tree before ``44d338f``
     - routed; pitch 500 um with gap filling, 20 um from the edge
     - -0.082
     - -0.141
     - 
     - 
     - 
     - 672,702, 52.66% (3,378 hold buffers)
     - spare cells
   * - ``layout-s3``, ``cts-s3d``
     - working tree before ``44d338f``
     - global route with the shift cells kept; tree stage with a buffer distance of 100 um
     - +0.150
     - 0
     - 
     - 
     - 
     - 
     - spare cells
   * - ``layout-s4``
     - working tree before ``44d338f``
     - routed; 60 um from the edge, routed setup repair
     - +0.103
     - 0
     - +0.101
     - 
     - 0
     - 633,665, 51.99%
     - spare cells
   * - ``layout-s5``, ``layout-s7``
     - working tree before ``44d338f``
     - tree stage (``layout-s7`` stopped in the fill); islands near registers, gap filling by cells
     - 
     - 
     - 
     - 
     - 
     - 
     - spare cells
   * - ``layout-s6``
     - ``44d338f``
     - routed, the release 2.0 candidate
     - +0.103
     - 0
     - +0.101
     - 
     - 0
     - 633,665, 51.99%
     - spare cells
   * - ``signoff-s6``
     - ``44d338f``
     - full sign-off of ``layout-s6`` with ``--record``, ``SIGNOFF PASS``, 30 checks
     - +0.1056 (sign-off)
     - 0
     - +0.0999 (sign-off)
     - 
     - 0 (deck)
     - 633,665, 51.99%
     - spare cells
   * - ``scripts-s6``, ``handoff-s6``, ``corr-s6``
     - ``44d338f``
     - own scripts, hand-off views with their checks and proof, and the correlation script on ``layout-s6`` and ``signoff-s6``
     - 
     - 
     - 
     - 
     - 
     - 
     - spare cells
   * - ``ci-2.0``
     - ``4c68201``
     - ``make test`` from a clean clone, 8 min 51 s
     - 
     - 
     - 
     - 
     - 
     - 
     - release 2.0
   * - ``release-2.0``
     - ``4c68201``
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, 60 min, ``SIGNOFF PASS`` (31 checks)
     - +0.1056 (sign-off)
     - 0
     - +0.0999 (sign-off)
     - 
     - 0 (deck)
     - 633,665, 51.99%
     - release 2.0
   * - ``signoff-m1``
     - ``39d75e0``
     - sign-off's function checks and faults at level ``tarawa_abc`` with the ``domain_resets`` run, all passed
     - 
     - 
     - 
     - 
     - 
     - 
     - push error ECO
   * - ``eco-p1``
     - ``cc2973f``
     - release 2.1's ECO on ``layout-s6``, 13 nets changed, no cell changed
     - +0.103
     - 0
     - +0.100
     - 
     - 0
     - 633,665, 51.99%
     - push error ECO
   * - ``signoff-pe1``, ``signoff-pe2``
     - ``cc2973f``
     - sign-off of level ``tarawa_abc_push_error`` on ``eco-p1`` with ``--only``: every check outside the function group and faults passed
     - +0.1056 (sign-off)
     - 0
     - +0.0999 (sign-off)
     - 
     - 0 (deck)
     - 633,665, 51.99%
     - push error ECO
   * - ``signoff-pe``
     - ``6bdbf8d``
     - full sign-off of ``eco-p1`` at level ``tarawa_abc_push_error`` with ``--record``, ``SIGNOFF PASS``, 31 checks, 60 min
     - +0.1056 (sign-off)
     - 0
     - +0.0999 (sign-off)
     - 
     - 0 (deck)
     - 633,665, 51.99%
     - push error ECO
   * - ``scripts-pe``, ``handoff-pe``, ``mask-p1``, ``spares-p1``
     - ``6bdbf8d``
     - own scripts with the mask comparison and the spare check, hand-off views with their checks and proof, on ``eco-p1`` and ``signoff-pe``
     - 
     - 
     - 
     - 
     - 
     - 
     - push error ECO
   * - ``ci-p1``
     - ``6bdbf8d``
     - ``make test`` from a clean clone on four cores beside two sign-off runs, 10 min 42 s
     - 
     - 
     - 
     - 
     - 
     - 
     - push error ECO
   * - ``ci-2.1``
     - ``53ceacd``
     - ``make test`` from a clean clone, 7 min 56 s
     - 
     - 
     - 
     - 
     - 
     - 
     - release 2.1
   * - ``release-2.1``
     - ``53ceacd``
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, 144 min, ``SIGNOFF PASS`` at both levels (30 and 31 checks)
     - +0.1056 (sign-off)
     - 0
     - +0.0999 (sign-off)
     - 
     - 0 (deck)
     - 633,665, 51.99%
     - release 2.1
   * - ``r3-flow0``
     - 4132f66
     - GDS, release 2.1's RTL at 8.0 ns
     - -0.260
     - -6.62
     - +0.131
     - 1
     - 0
     - 645,415, 52.19%
     - core-125-rtl
   * - ``r3-flow1``
     - 3e65681
     - detailed placement
     - -0.83 (bin read, ideal clocks)
     - 
     - 
     - 
     - 
     - 676,265, 52.7%
     - core-125-rtl
   * - ``r3-flow2``
     - aa73138
     - detailed placement
     - -0.449 (bin read, ideal clocks)
     - 
     - 
     - 
     - 
     - 696,771, 53.1%
     - core-125-rtl
   * - ``r3-flow3``
     - aa73138
     - GDS
     - +0.135
     - 0
     - +0.119
     - 
     - 0
     - 732,051, 53.66%
     - rtl-freeze-125
   * - ``t2-v1``
     - 50e10ec
     - tree stage on r3-flow2
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-tree-islands
   * - ``layout-p1``
     - 512c093
     - GDS
     - -2.861 (rst_n test input)
     - 
     - +0.103
     - 
     - 0
     - 739,578, 52.03%
     - first-pass-125
   * - ``layout-p2``
     - 4ca69e9
     - GDS
     - +0.150
     - 0
     - +0.131
     - 2
     - 0
     - 738,272, 52.01%
     - first-pass-125
   * - ``signoff-p2``
     - 4ca69e9
     - sign-off, FAIL on DRC fill
     - +0.151 (sign-off)
     - 
     - +0.101 (sign-off)
     - 
     - 7
     - 738,272, 52.01%
     - first-pass-125
   * - ``layout-p4``
     - 2f2990e
     - GDS
     - -0.996 (rst_n test input)
     - -2.05
     - +0.126
     - 2
     - 0
     - 732,324
     - first-pass-125
   * - ``layout-p5``
     - 6fe1bb3
     - GDS
     - +0.164
     - 0
     - +0.121
     - 1
     - 0
     - 733,065, 51.56%
     - first-pass-125
   * - ``signoff-p5``
     - 6fe1bb3
     - sign-off, FAIL on DRC fill
     - +0.114 (sign-off)
     - 
     - +0.100 (sign-off)
     - 
     - 9
     - 733,065, 51.56%
     - first-pass-125
   * - ``layout-p6``
     - 6fe1bb3 with density 0.45
     - GDS
     - +0.200
     - 0
     - +0.121
     - 1
     - 0
     - 738,425, 51.64%
     - first-pass-125
   * - ``handoff-p5``
     - ``56f8292``
     - hand-off views, their checks and proof, and the integration note on ``layout-p5`` and ``signoff-p5``; fails on the two misses of ``scripts-p5``
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff-p5
   * - ``layout-p7``
     - ``e48ab95``
     - GDS
     - +0.212
     - 0
     - +0.101
     - 1
     - 0
     - 735,721, 51.60%
     - closure-125
   * - ``layout-p8``
     - ``4d8d688``
     - GDS
     - +0.272
     - 0
     - +0.105
     - 1
     - 0
     - 738,225, 51.64%
     - closure-125
   * - ``signoff-p8``
     - ``4d8d688``
     - sign-off with ``--record``, FAIL on fill squares off the grid
     - +0.273 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 
     - 9,000
     - 738,323, 51.64%
     - closure-125
   * - ``layout-p9``, ``timing-p9``
     - ``fa96b58``
     - GDS; sign-off's timing groups
     - +0.232 (sign-off)
     - 0
     - +0.102 (sign-off)
     - 1
     - 0
     - 742,387, 51.71%
     - closure-125
   * - ``layout-p10``
     - ``91acc42``
     - GDS, the release's second build
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3.0
   * - ``release-3.0``
     - ``91acc42``
     - fresh clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, own scripts and hand-off checks pass
     - +0.232 (sign-off)
     - 0
     - +0.102 (sign-off)
     - 
     - 0
     - 742,491, 51.71%
     - release-3.0
   * - ``ci-3.0``
     - ``91acc42``
     - ``.ci/run``, empty ``HOME``: exit 0 in 11 min 57 s
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3.0
   * - ``proofs-3.0``
     - ``91acc42``
     - ``make lms_proofs`` (49 problems proved) and ``make lms_proof_controls`` (50 controls, each a counterexample)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3.0
   * - ``corr-3.0``
     - ``91acc42``
     - ``scripts/timing_correlation.py`` on ``release-3.0``: every port path within 20 ps of sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3.0
   * - ``drc-full-3.0``
     - ``91acc42``
     - sign-off's DRC without ``--release`` on ``release-3.0``'s GDS: 863 rules, PASS in 1 h 11 min 35 s
     - 
     - 
     - 
     - 
     - 0 (987 Pad.fR inside the kit's pad cells, not counted)
     - 
     - drc-full-3.0
   * - ``fill-timing-3.0``
     - ``4433077``
     - ``make fill_timing`` on ``release-3.0``: Metal1 to Metal5 fill as grounded metal, both modes at three corners
     - +0.231 (with fill)
     - 0
     - +0.098 (with fill, shift)
     - 
     - 
     - 
     - fill-timing-3.0
   * - ``sram-count-3.0``
     - ``e0d7a95``
     - the simulator's run of the workload on release 3.0's RTL with the SRAM monitor: 14.93 mW for the twelve SRAMs at Liberty energy
     - 
     - 
     - 
     - 
     - 
     - 
     - power-breakdown-3.0
   * - ``layout-a1``
     - ``7483921``
     - GDS, release 3.1s frozen RTL (``2e6159c``)
     - +0.221
     - 0
     - +0.118
     - 0
     - 0
     - 719,896, 51.34%
     - closure-3.1
   * - ``timing-a1``
     - ``7483921``
     - sign-offs timing, power, IR and goal groups on ``layout-a1``: recovery -0.038 ns at the falling-edge readout registers; core power 23.10 mW
     - -0.038 (sign-off, recovery)
     - -0.148
     - +0.065 (sign-off, shift)
     - 
     - 
     - 
     - closure-3.1
   * - ``checks-a1``
     - ``7483921``
     - own scripts on ``layout-a1``: ``host_clk`` skew 0.614 ns and the utilization band missed
     - 
     - 
     - 
     - 
     - 
     - 51.34%
     - closure-3.1
   * - ``compare-3.1``
     - ``d3bcfe7``
     - ``make release_compare`` on ``2e6159c``s RTL against ``91acc42``: 8 of 8 runs pass; the controls fail
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-3.1
   * - ``gating-proofs-3.1``
     - ``d3bcfe7``
     - ``make gating_proofs``: canceller, LMS update and averager proved; the controls fail
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-3.1
   * - ``mutants-3.1``
     - ``b55ddd9``
     - ``make mutant_proofs``: survivors 7, 13, 24, 95 and 100 proved pin-equal; the controls fail
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-3.1
   * - ``layout-b1``
     - ``8b93f3a``
     - GDS, from the tree stage on ``layout-a1``'s placement
     - +0.462
     - 0
     - +0.114
     - 0
     - 0
     - 717,122, 51.30%
     - closure-3.1
   * - ``signoff-b1``
     - ``8b93f3a``
     - full sign-off without ``--release`` (the extra DRC rules included), ``--record``: SIGNOFF PASS, 30 checks, 1 h 29 min; core power 23.05 mW
     - +0.462 (sign-off)
     - 0
     - +0.100 (sign-off, shift)
     - 
     - 0
     - 717,122, 51.30%
     - closure-3.1
   * - ``checks-b1``
     - ``8b93f3a``
     - own scripts on ``layout-b1``: every one passes
     - 
     - 
     - 
     - 
     - 
     - 51.30%
     - closure-3.1
   * - ``fill-timing-3.1``
     - ``b515510``
     - ``make fill_timing`` on ``layout-b1`` (the release layout): Metal1 to Metal5 fill as grounded metal, both modes at three corners
     - +0.373 (with fill)
     - 0
     - +0.100 (with fill, shift)
     - 
     - 
     - 
     - release-3.1
   * - ``ci-3.1a``
     - ``237514d``
     - ``.ci/run`` in a fresh clone, empty ``HOME``, beside ``signoff-b1``: exit 0 in 698 s
     - 
     - 
     - 
     - 
     - 
     - 
     - closure-3.1
   * - ``release-3.1``
     - ``b515510``
     - fresh clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, record 21 of 21, own scripts and hand-off checks pass, 1 h 25 min; core power 23.05 mW
     - +0.462 (sign-off)
     - 0
     - +0.100 (sign-off, shift)
     - 
     - 0
     - 717,122, 51.30%
     - release-3.1
   * - ``layout-3.1b``
     - ``b515510``
     - GDS, the release's second build (``make layout`` in a fresh clone): the same final DEF, GDS identical by KLayout's comparison
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3.1
   * - ``ci-3.1b``
     - ``8094bca``
     - ``.ci/run`` in a fresh clone, empty ``HOME``, beside ``release-3.1``: exit 0 in 570 s
     - 
     - 
     - 
     - 
     - 
     - 
     - release-3.1
   * - ``synth-4.0``
     - ``4a95039``
     - synthesis of the frozen RTL, 4 threads: 39,465 cells (``b515510`` with the same tool: 39,304)
     - -1.663 (synthesis)
     - 
     - 
     - 
     - 
     - 
     - rtl-freeze-4.0
   * - ``compare-4.0``
     - ``20b6acd``
     - ``make release_compare`` against release 3.1: 12 of 12 runs pass, 6 controls fail
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl-freeze-4.0
   * - ``layout-4.0``
     - ``90d200e``
     - GDS, fresh clone, ``make layout`` in 12 min 10 s on the freeze outline (core 2,005 um, die 2,745 um)
     - +0.24 (flow)
     - 0
     - 
     - 0
     - 0
     - 701,318, 51.70%
     - first-pass-4.0
   * - ``signoff-4.0``
     - ``90d200e``
     - full sign-off without ``--release`` on ``layout-4.0``'s DEF, 53 min: SIGNOFF FAIL, 28 passed, drc (Metal2 and Metal3 fill in two windows) and record failed; core power 21.79 mW
     - +0.167 (sign-off)
     - 0
     - +0.100 (sign-off, shift)
     - 
     - 3 (fill coverage)
     - 701,372, 51.70%
     - first-pass-4.0
   * - ``func-4.0``
     - ``90d200e``
     - ``signoff run --only lock,design,bench,mutants,coverage,faults,gatesim`` with the new cases: 6 passed (lock not applicable in a clone)
     - 
     - 
     - 
     - 
     - 
     - 
     - first-pass-4.0
   * - ``scripts-4.0``
     - ``90d200e``
     - own scripts on ``layout-4.0``: every one passes but the clock check (one ``host_clk`` spare flip-flop 6 ps early)
     - 
     - 
     - 
     - 
     - 
     - 51.70%
     - first-pass-4.0
   * - ``record-4.0``
     - ``f439b98``
     - ``signoff run --record --only design,bench,size,placement,routing,parasitics,slack,power,constrained,exceptions,sdc,goals`` on ``layout-4.0``: 12 passed, its 19 figures written to ``runs/signoff.csv``
     - +0.167 (sign-off)
     - 0
     - +0.100 (sign-off, shift)
     - 
     - 
     - 701,373, 51.70%
     - first-pass-4.0
   * - ``layout-4.0b``
     - ``d266433``
     - GDS, fresh clone, ``make layout`` in 11 min 57 s: the fill's closer Metal2 and Metal3 squares and the spare flip-flops aimed inside their tree's range; the same DEF and GDS as the layout that ``signoff-4.0b`` judged
     - 
     - 0
     - 
     - 0
     - 0
     - 701,941, 51.71%
     - first-pass-4.0
   * - ``signoff-4.0b``
     - ``d266433``
     - full sign-off without ``--release`` on ``layout-4.0b``'s DEF and GDS, built in a worktree: SIGNOFF FAIL, 29 passed, only record failed (no row in the worktree); DRC with the full deck passes; core power 21.82 mW
     - +0.289 (sign-off, shift)
     - 0
     - +0.100 (sign-off, shift)
     - 
     - 0
     - 702,000, 51.71%
     - first-pass-4.0
   * - ``scripts-4.0b``
     - ``d266433``
     - own scripts on ``layout-4.0b``: every one passes
     - 
     - 
     - 
     - 
     - 
     - 51.71%
     - first-pass-4.0
   * - ``record-4.0b``
     - ``d266433``
     - ``signoff run --record`` with the groups that give the main figures, on ``layout-4.0b``: its figures replace ``record-4.0``'s row in ``runs/signoff.csv``
     - +0.289 (sign-off, shift)
     - 0
     - +0.100 (sign-off, shift)
     - 
     - 
     - 
     - first-pass-4.0
   * - ``fill-timing-4.0b``
     - ``d266433``
     - ``make fill_timing`` on ``layout-4.0b``: fill as grounded metal, both modes at three corners
     - +0.016 (with fill, func slow)
     - 0
     - +0.100 (with fill, shift)
     - 
     - 
     - 
     - first-pass-4.0
   * - ``signoff-4.0c``
     - ``98697d7``
     - full sign-off without ``--release`` on ``layout-4.0b`` with the record row, 44 min: SIGNOFF FAIL, 29 passed (record 21 of 21, DRC with the full deck), faults could not run (no space left in ``/var/tmp`` for the project copies)
     - +0.289 (sign-off, shift)
     - 0
     - +0.100 (sign-off, shift)
     - 
     - 0
     - 702,000, 51.71%
     - first-pass-4.0
   * - ``faults-4.0c``
     - ``98697d7``
     - ``signoff run --only faults -j 4`` on ``layout-4.0b``'s clone: 18 of 18 passed, each fault failing the bench, in 6 min
     - 
     - 
     - 
     - 
     - 
     - 
     - first-pass-4.0
   * - ``ci-4.0``
     - ``f439b98``
     - ``.ci/run`` in a fresh clone, empty ``HOME``, on the new level: exit 0 in 8 min 5 s
     - 
     - 
     - 
     - 
     - 
     - 
     - first-pass-4.0
   * - ``ci-4.0b``
     - ``98697d7``
     - ``.ci/run`` in a fresh clone, empty ``HOME``, after the fill and spare fixes: exit 0 in 8 min 53 s
     - 
     - 
     - 
     - 
     - 
     - 
     - first-pass-4.0
   * - ``rebuild-4.0b``
     - ``4404067``
     - GDS, fresh clone, 8 threads: final DEF byte for byte ``layout-4.0b``'s
     - 
     - 
     - 
     - 
     - 
     - 701,941, 51.71%
     - clock-slew-hold
   * - ``rebuild-3.1``
     - ``b515510``
     - GDS, fresh clone, 8 threads: final DEF byte for byte release 3.1's
     - 
     - 
     - 
     - 
     - 
     - 717,029, 51.30%
     - clock-slew-hold
   * - ``checks-4.0b``
     - ``88fe5c0``
     - ``signoff run --only parasitics`` on ``rebuild-4.0b``, then the corrected checks: hold buffers 1.30% (1.19% before); clock-network slew fails at 11 pins at slow (pad_core_clk/p2c 0.233 ns, readout pad inputs 0.224 to 0.260 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``checks-3.1``
     - ``b515510``
     - the same on ``rebuild-3.1`` with the corrected scripts copied in: hold buffers 1.41% (1.33% before); slew fails at 11 pins at slow (0.221 to 0.250 ns); fill timing with Metal1 to TopMetal2 +0.334 ns, hold +0.100 ns; window coverage worst 26.15% on 64 windows; TopMetal2 spacing 0 from the GDS
     - +0.334 (with fill)
     - 
     - +0.100 (with fill)
     - 
     - 
     - 
     - clock-slew-hold
   * - ``audit-4.0b``
     - ``98d0567``
     - every other own script read against its target on ``rebuild-4.0b``: window coverage, TopMetal2 spacing, the hand-off clock note, the clock checks' open pins and the bin paths mended, each with a failing control
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``tree-4.0c1``
     - ``6fc71ca`` (pad buffers only)
     - GDS, from the tree stage on ``rebuild-4.0b``'s placement: pads within 0.22 ns, three readout leaves at 0.261 to 0.276 ns (``host_clk`` mux moved 760 um)
     - +0.433 (func)
     - 0
     - 
     - 
     - 
     - 1.25% hold buffers
     - clock-slew-hold
   * - ``layout-4.0c``
     - ``6fc71ca``
     - GDS, fresh clone: the same DEF and GDS as ``tree-4.0c``; every clock-network pin within 0.22 ns (worst inner 0.201 ns)
     - +0.199 (shift), +0.450 (func)
     - 0
     - +0.101 (shift)
     - 0
     - 0
     - 698,651, 1.22% hold buffers
     - clock-slew-hold
   * - ``signoff-4.0d``
     - ``6fc71ca``
     - full sign-off of ``tree-4.0c``, started before its GDS was written: 28 passed (record 21 of 21 against ``layout-4.0b``'s row), DRC and LVS could not run
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``record-4.0d``
     - ``6fc71ca``
     - ``signoff run --record`` with the main figures' groups on ``layout-4.0c``: 12 passed, its row written
     - +0.201 (sign-off, shift)
     - 0
     - +0.101 (sign-off)
     - 
     - 
     - 698,651
     - clock-slew-hold
   * - ``scripts-4.0c``
     - ``98d0567``
     - own scripts on ``tree-4.0c`` with ``signoff-4.0d``'s outputs: all pass but the clock check, ``host_clk`` skew 0.793 ns over 0.6 ns (readout repeaters)
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``fill-4.0b``, ``fill-4.0c``
     - ``37f86c1``
     - ``make fill_timing`` with the TopMetal1 and TopMetal2 fill, 3 threads: ``rebuild-4.0b`` fails (func slow -0.020 ns, +0.016 without the TopMetal fill); ``layout-4.0c`` +0.383 ns
     - -0.020; +0.383
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``handoff-4.0c``
     - ``d80c906``
     - hand-off views of ``tree-4.0c`` against flat timing at every port: 52 compared, the rest named; most kind 2.8 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``tree-4.0d``
     - ``38127ed``
     - GDS, from the tree stage on ``rebuild-4.0b``'s placement, clock muxes fixed: ``host_clk`` skew 0.318 ns, every clock-network pin within 0.22 ns (worst inner 0.203 ns)
     - +1.284 (shift), +0.551 (func)
     - 0
     - +0.101 (shift)
     - 0
     - 0
     - 700,197, 1.36% hold buffers
     - clock-slew-hold
   * - ``layout-4.0d``
     - ``38127ed``
     - GDS, fresh clone: the same DEF and GDS as ``tree-4.0d``; every own script passes on it
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``stopped-4.0d``
     - ``38127ed``
     - full sign-off of ``tree-4.0d``, stopped after 24 passed checks (LVS among them): its record check would have compared against ``layout-4.0c``'s row
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``record-4.0e``
     - ``38127ed``
     - ``signoff run --record`` with the main figures' groups on ``layout-4.0d``: 12 passed, its row committed in ``640b121``
     - +0.551 (sign-off)
     - 0
     - +0.102 (sign-off, shift)
     - 
     - 
     - 700,197
     - clock-slew-hold
   * - ``signoff-4.0e``
     - ``640b121``
     - full sign-off without ``--release`` of ``layout-4.0d``, 79 min: SIGNOFF PASS, 30 checks (DRC with the full deck, LVS 24 of 24, faults 18 of 18, record 21 of 21); core power 21.71 mW
     - +0.551 (sign-off, func)
     - 0
     - +0.102 (sign-off, shift)
     - 
     - 0
     - 700,197, 51.67%
     - clock-slew-hold
   * - ``scripts-4.0d``
     - ``640b121``
     - own scripts on ``layout-4.0d`` with ``signoff-4.0e``'s outputs: every one passes; hold buffers 1.36%, clock-network slew worst 0.203 ns, ``host_clk`` skew 0.318 ns, window coverage worst 26.37%
     - 
     - 
     - 
     - 
     - 
     - 51.67%
     - clock-slew-hold
   * - ``fill-4.0d``
     - ``640b121``
     - ``make fill_timing`` with the fill of Metal1 to TopMetal2 on ``layout-4.0d``, compared with ``signoff-4.0e``: every slack positive
     - +0.338 (with fill, func slow)
     - 0
     - +0.092 (with fill, shift)
     - 
     - 
     - 
     - clock-slew-hold
   * - ``handoff-4.0d``
     - ``640b121``
     - hand-off views of ``layout-4.0d`` against flat timing: 52 ports compared, within -6.3 to +2.6 ps, ``rd_clk`` edges within 6.4 ps, the rest named
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``ci-4.0d``
     - ``640b121``
     - ``.ci/run`` in a fresh clone, empty ``HOME``, beside ``signoff-4.0e``: exit 0 in 893 s
     - 
     - 
     - 
     - 
     - 
     - 
     - clock-slew-hold
   * - ``rebuild-4.0d``
     - ``3c94477``
     - ``make layout`` in a fresh clone, 8 threads: final DEF byte for byte ``layout-4.0d``'s
     - 
     - 
     - 
     - 
     - 
     - 
     - pad-ring-drc
   * - ``padring-4.0d``
     - ``707d5a9``
     - ``make check_pad_ring_drc`` on ``rebuild-4.0d``'s GDS: FAIL, 1,582 TV2.a and TV2.b markers at the five north and south VDD pads
     - 
     - 
     - 
     - 
     - 1,582 (pad ring)
     - 
     - pad-ring-drc
   * - ``layout-4.0e``
     - ``61102c5``
     - ``make layout`` in a fresh clone, 8 threads: ``layout-4.0d`` without the five TopVia2 arrays over the VDD pads, every other DEF line equal
     - +0.551 (as layout-4.0d)
     - 
     - +0.102 (as layout-4.0d)
     - 
     - 
     - 700,197, 51.67%
     - pad-ring-drc
   * - ``padring-4.0e``
     - ``707d5a9``
     - ``make check_pad_ring_drc`` on ``layout-4.0e``'s GDS: PASS, no marker of the layout's own on four strips with both decks
     - 
     - 
     - 
     - 
     - 0 (pad ring)
     - 
     - pad-ring-drc
   * - ``signoff-4.0f``
     - ``61102c5``
     - full sign-off without ``--release`` of ``layout-4.0e``, ``-j 8``, 64 min: SIGNOFF PASS, 30 checks (DRC with the extra rules, LVS 24 of 24, faults 18 of 18, record 21 of 21); core power 21.71 mW
     - +0.551 (sign-off, func)
     - 0
     - +0.102 (sign-off, shift)
     - 
     - 0
     - 700,197, 51.67%
     - pad-ring-drc
   * - ``scripts-4.0e``
     - ``5cd9691``
     - own scripts but the pad ring check on ``layout-4.0e`` with ``signoff-4.0f``'s outputs: every one passes; hold buffers 1.36%, ``host_clk`` skew 0.318 ns, current density worst 9.3% (Metal1)
     - 
     - 
     - 
     - 
     - 
     - 
     - pad-ring-drc
   * - ``rebuild-3.1b``
     - ``b515510``
     - ``make layout`` in a fresh clone of release 3.1, 8 threads: final DEF SHA-256 ``fcf37998...6f6a``, the release's
     - 
     - 
     - 
     - 
     - 
     - 
     - pad-ring-drc
   * - ``padring-3.1``
     - ``707d5a9``
     - ``make check_pad_ring_drc`` on ``rebuild-3.1b``'s GDS: FAIL, 1,582 TV2.a and TV2.b markers at the five north and south VDD pads
     - 
     - 
     - 
     - 
     - 1,582 (pad ring)
     - 
     - pad-ring-drc

``signoff-first`` is the full sign-off of the first routed outline (output in
``build/signoff/snap1`` when it ran). ``signoff-freeze`` is the full sign-off
of the freeze layout with the final configuration, run with ``--record``
(``runs/signoff.csv``). ``ci-freeze`` ran ``.ci/run`` with an empty ``HOME``
in a fresh clone on four cores: every step passed, in 9 minutes 31 seconds.
It passed again at ``cf6a2d8``, in 7 minutes 29 seconds. At that commit,
``make signoff`` in a fresh clone rebuilt the layout from the RTL, and its
final DEF equals the one that ``signoff-freeze`` judged, apart from the
header. That run (``make-signoff-clean``, 59 minutes, exit 0) ended
``SIGNOFF OPEN`` with 29 checks passed, the record check among them against
``runs/signoff.csv``, the same open routing item, and every own script and
the hand-off views passing.

The closure runs that follow the freeze change the flow, not the RTL.
``corr-freeze`` paired our routed timing of the freeze layout with
``signoff-freeze`` end by end (``scripts/timing_correlation.py``).
``layout-n1`` to ``layout-n4`` are ``make layout`` runs (``layout-n4`` from
the tree stage on the placement of ``layout-n3``, which the commits since do
not change), each judged by the sign-off groups named. The runs called
``check`` and ``record-n3`` were stopped once the next layout replaced
theirs; the figures taken from them are those of checks that had finished.
``signoff-n4`` is the full sign-off of the release layout with ``--record``.
``scripts-n4`` ran ``make signoff_scripts`` and ``handoff-n4`` ran ``make
handoff handoff_timing_check handoff_equivalence integration_notes`` on that
layout and that run's outputs. ``mutants-bench`` ran ``signoff run --only
bench,mutants`` on the extended bench. ``ci-1.0`` and ``release-1.0`` ran on
the release commit, and the release record describes them.

Bench figures come from the bench runs of ``signoff-freeze``: 16 of 16 items,
``FIGURE msps 399.75`` and ``FIGURE readout_us 328.150``. Mutants caught 28 of
30 (93.3%) and 18 of 20 in control logic (90%), and coverage reached 99.6% of
lines and 99.2% of branches, in ``signoff run --only mutants,coverage`` at
``c2bb35e``; both checks passed again in ``signoff-freeze``.

Release 1.1's runs: ``corr-outlier``, ``clock-edges`` and ``rtl-repeat``
answered three questions about release 1.0's layout without changing it.
``bench-hold``, ``faults-hold`` and ``proofs-hold`` judged the patched
sources. ``eco-dev3`` built the ECO on a copy of ``layout-n4``'s flow folder,
and ``signoff-hold1``, ``scripts-hold1`` and ``handoff-hold1`` judged it
(runs/, tap hold ECO). ``ci-1.1`` and ``release-1.1``
ran on release 1.1's commit, and the release 1.1 record describes them.

Release 2.0's runs: ``bench-2.0``, ``faults-2.0``, ``mutants-2.0`` and
``proofs-2.0`` judged the sources with the tap hold folded in. ``layout-s1`` to
``layout-s7`` are the layouts that decided the placement of the spare islands
and the two repairs (runs/, spare cells); ``signoff-s1`` and ``signoff-s2``
ran sign-off's logic and timing groups on the first two, and
``equivalence-s4`` our equivalence of ``layout-s4``'s placed netlist.
``signoff-s6``, ``scripts-s6``, ``handoff-s6`` and ``corr-s6`` judged the
candidate. ``ci-2.0`` and ``release-2.0`` ran on release 2.0's commit, and the
release 2.0 record describes them.

Release 2.1's runs: ``signoff-m1`` judged release 2.0's level with the bench
that resets each domain alone. ``eco-p1`` built the ECO on a copy of
``layout-s6``'s flow folder, ``load-check-p1`` ran its load check on a net
made full, and ``frozen-probe`` ran sign-off's frozen check on a copy of its
DEF with one decap cell swapped. ``signoff-pe1`` and ``signoff-pe2`` judged
the layout with ``--only`` while the bench was written, ``signoff-pe`` judged
it whole, and ``scripts-pe``, ``handoff-pe``, ``mask-p1`` and ``spares-p1``
ran the own checks. ``proofs-pe`` ran the proof of the timing rules and the
mutant proofs on the patched RTL. ``split-s6`` and ``split-hold1`` split the worst setup
paths of ``signoff-s6`` and ``signoff-hold1``. The push error ECO record
describes them.
``ci-2.1`` and ``release-2.1`` ran on release 2.1's commit, and the release
2.1 record describes them.

Release 3.0's runs: ``r3-flow0`` laid out release 2.1's RTL at 8.0 ns, and
``r3-flow1`` to ``r3-flow3`` the LMS and SRAM changes (runs/, RTL for the
125 MHz core clock). ``so3-bench-m1``, ``so3-bench-m2``, ``so3-mut2`` and the
``vf-*`` runs judged the sources: bench, faults, mutants, coverage and
proofs. The ``t2-*`` runs built the tree stage alone on ``r3-flow2``'s
placement (runs/, clock tree depth and the spare islands). ``layout-p1`` to
``layout-p6`` are the layouts of the frozen RTL, ``signoff-p2`` and
``signoff-p5`` judged two of them whole, and ``scripts-p5`` and ``corr-p5``
ran the own scripts and the correlation on the second (runs/, first full
pass of release 3.0). ``handoff-p5`` rehearsed the hand-off and the
integration note on ``layout-p5`` and ``signoff-p5`` (runs/, hand-off of
release 3.0 rehearsed on layout-p5). ``lock-2.1``
ran ``signoff lock`` on a clone of release 2.1's commit against today's locked
files, and ``ci-p5`` ran ``.ci/run`` on ``bd1f9d1``. ``so-bench`` and
``so-fmc`` judged the bench with ``domain_resets`` at both grades, the second
for faults, mutants and coverage (runs/, bench runs at both grades). ``layout-p7`` to ``layout-p10`` carried the closure's fixes, and
``signoff-p8`` (with ``--record``) and ``timing-p9`` judged two of them
(runs/, closure of the 125 MHz grade). ``release-3.0``, ``layout-p10``,
``ci-3.0``, ``proofs-3.0`` and ``corr-3.0`` ran on release 3.0's commit, and
the release 3.0 record describes them.
