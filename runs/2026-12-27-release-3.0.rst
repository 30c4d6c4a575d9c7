Release 3.0
===========

Release 3.0 is commit ``91acc42``. The code that built its layout last
changed in that commit (the fill squares on the 5 nm grid), and the commits
after it add only documents, records and the integration note's generated
parts.

Changes from release 2.1
------------------------

- ``push_error`` is folded into ``rtl/``, the model, the case generator, the
  specification and the interface, and its faults and proofs run on
  ``rtl/``.
- The LMS update is in an exact form with no variable shift in C4, proved
  equal to release 2.0's at every ``mu`` (``make lms_proofs``), C2 is one
  carry network, and every SRAM output goes into a register at its pins
  (runs/, RTL for the 125 MHz core clock).
- The case generator writes each grade's cases. Eleven of the twelve bench
  runs use 8.0 ns, ``domain_resets`` among them, and ``sustained`` opens
  with ``domain_resets`` at 9.708 ns (runs/, bench runs at both grades).
- The outline is a core of 2,480 um on a 3,220 um die, from 52% utilization
  at RTL freeze (``7b0188f``).
- The spare flip-flops are kept off the tree build and joined after it,
  inside their domain's latency range, and the islands are placed for the
  shortest reach to the core edge.
- The falling-edge readout registers take their clock from two leaves of
  their own, so ``host_clk`` stays within 0.6 ns of skew.
- Metal1 to Metal5 fill is our own, with the kit's squares, spacings and
  keep-outs at several grid origins, since the kit's single grid left nine
  windows of the west strip under 25% (runs/, closure of the 125 MHz grade).

Runs
----

- ``release-3.0``: a fresh clone of ``91acc42`` with ``build/`` linked to an
  empty folder, then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``.
  The layout took 18 minutes and sign-off 79 minutes, beside ``ci-3.0``, the
  proofs and the second build. Sign-off ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tarawa_abc_125: 30 passed; not applicable: lock, frozen, rebuilt, levels

  The record check compared 20 figures with ``runs/signoff.csv``, which
  ``signoff-p8`` wrote. Every own script passed, and so did every hand-off
  check and the hand-off netlist's proof against the RTL (below).
- ``layout-p10``: ``make layout`` of the same commit in another folder, at
  the same time. Its final DEF has the same SHA-256 as ``release-3.0``'s,
  and KLayout's layout comparison finds the two merged GDS files identical
  (they differ in 842 bytes of cell time stamps). A comparison of the
  release GDS with ``layout-p9``'s, whose fill squares were off the grid,
  reports them different. A scratch count finds no fill vertex off the 5 nm
  grid in the release GDS.
- ``ci-3.0``: ``.ci/run`` in a fresh clone of ``91acc42`` with an empty
  ``HOME``, ``NUM_CORES=4`` and ``SIGNOFF_JOBS=4``, beside the release run:
  exit 0 in 11 min 57 s.
- ``proofs-3.0``: ``make -j4 lms_proofs`` (49 problems, each ``DONE (PASS,
  rc=0)``, 1 min 49 s) and ``make -j4 lms_proof_controls`` (50 controls, each
  ``DONE (FAIL, rc=2)``, 20 s) on ``91acc42``'s sources.
- ``corr-3.0``: ``scripts/timing_correlation.py`` on the release run's flow
  reports and sign-off timing: "every port path within 20 ps of sign-off".

The release layout is the one that ``layout-p9`` and ``timing-p9`` judged,
with the fill squares moved to the grid: its timing reports give the same
slack to the picosecond in every mode and corner.

What ``--release`` left out
---------------------------

With ``--release`` the sign-off command skips the kit's extra DRC rules on a
design of this size::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells

They ran in ``signoff-p8`` on ``layout-p8``, which differs from the release
layout in the readout clock leaves and the fill's grid, and found nothing.
After the release, ``drc-full-3.0`` ran sign-off's DRC without ``--release``
on the release layout itself (the same final DEF and GDS): 863 rules, the
extra rules' six tables among them, in 1 h 11 min 35 s, and no counted
marker. The 987 Pad.fR markers inside the kit's pad cells are not counted, as
before (runs/, the kit's full DRC deck on release 3.0's GDS).

The bench's twelve runs took 42.5 s of simulator time in this run, on a
machine shared with CI and the proofs, against the 40 s that the sign-off
command asks of them together; it does not enforce that figure, and
``signoff-p8`` measured 39.3 s.

Own scripts
-----------

From ``make signoff_scripts`` in the release run::

  utilization 51.71% against 51.5% to 52.0%
  core_clk flops        3702 pins, insertion 2.831 to 3.105 ns, skew 0.275 ns
  host_clk flops         432 pins, insertion 2.082 to 2.477 ns, skew 0.395 ns
  core_clk with SRAMs   3722 pins, insertion 2.002 to 3.105 ns, skew 0.332 ns
  core_clk spares  35 at 2.893 to 3.073 ns, registers  3667 at 2.831 to 3.105 ns, 0 spares outside
  adc_clk  spares   4 at 1.853 to 1.896 ns, registers   409 at 1.772 to 1.952 ns, 0 spares outside
  host_clk spares   5 at 2.304 to 2.381 ns, registers   427 at 2.082 to 2.477 ns, 0 spares outside
  hold buffer share 1.16% against 8%
  reach 359.3 um, from _58729_ at (834.7, 928.0) in the between macros to island grid1 (51125 logic cells)
  PASS spare check: 44 islands, 44 flip-flops on clock trees and chains, every gate input tied, no gate output wired

Current density, TopMetal2 spacing, clock-pin slew (worst 0.154 ns against
0.22 ns), start-up, scan chains and shift, signal layers and unloaded cells
passed too. ``make window_coverage`` on the release GDS gives the worst fill
window at 26.45% (Metal2, x 400 to 1,200 um, y 800 to 1,600 um).

Timing
------

The figures are from sign-off run ``tarawa_abc_125`` (``tarawa_abc_125``, verdict PASS). Each slack is the worst path in the timer's own report for its mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), so the setup column also covers recovery and output checks. Those reports list only the five worst paths of each path group, so the failing endpoints and the total negative slack (TNS) are counted from sign-off's list of every endpoint's slack (``sta.tsv``). Every worst slack agrees with report.json.

.. table:: Worst slack by mode and corner (ns)

   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   Mode   Corner           Setup    Check         Failing     TNS     Hold     Check  Failing     TNS
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   func   slow_1p08V_125C  +0.2316  setup         0 of 9132   0.0000  +0.2501  hold   0 of 9098   0.0000
   func   typ_1p20V_25C    +0.6495  output setup  0 of 9132   0.0000  +0.1619  hold   0 of 9098   0.0000
   func   fast_1p32V_m40C  +0.7788  output setup  0 of 9132   0.0000  +0.1021  hold   0 of 9098   0.0000
   shift  slow_1p08V_125C  +0.7966  setup         0 of 17509  0.0000  +0.2791  hold   0 of 17509  0.0000
   shift  typ_1p20V_25C    +4.2255  setup         0 of 17509  0.0000  +0.1711  hold   0 of 17509  0.0000
   shift  fast_1p32V_m40C  +6.0401  setup         0 of 17509  0.0000  +0.1019  hold   0 of 17509  0.0000
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======

The worst setup slack is +0.2316 ns (func, slow_1p08V_125C) and the worst hold slack +0.1019 ns (shift, fast_1p32V_m40C).

Worst paths
~~~~~~~~~~~

The three worst setup paths (S) and the worst hold path (H) over every mode and corner are below. Latencies run from the clock edge to the clock pin of the launching or capturing register, and the data path from there to the endpoint. Both are differences of the report's Time column. Check is the library setup or hold time, the output external delay at a port, or the time borrowed at a latch.

.. table:: Start and end of the worst paths

   ====  =====  ===============  ========  =====================================================  ==================================================
   Path  Mode   Corner           Group     Startpoint                                             Endpoint
   ====  =====  ===============  ========  =====================================================  ==================================================
   S1    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.error_c4[47]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[19]$_DFF_PN0_``
   S2    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.error_c4[47]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[32]$_DFF_PN0_``
   S3    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.error_c4[47]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[29]$_DFF_PN0_``
   H1    shift  fast_1p32V_m40C  core_clk  ``u_core.u_sequencer.count_held_off[5]$_DFF_PN0_``     ``u_core.u_host.header_words[103]$_DFFE_PN0P_``
   ====  =====  ===============  ========  =====================================================  ==================================================

.. table:: Delays of the worst paths (ns)

   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   Path  Launch edge           Launch latency  Data path  Capture edge          Capture latency  CRPR     Uncertainty  Check    Slack
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   S1    core_clk rise 0.0000  3.1763          6.8261     core_clk rise 8.0000  2.7280           +0.1666  -0.3000      -0.3606  +0.2316
   S2    core_clk rise 0.0000  3.1763          6.8237     core_clk rise 8.0000  2.7266           +0.1666  -0.3000      -0.3610  +0.2322
   S3    core_clk rise 0.0000  3.1763          6.8161     core_clk rise 8.0000  2.7278           +0.1666  -0.3000      -0.3583  +0.2437
   H1    core_clk rise 0.0000  1.2590          0.1568     core_clk rise 0.0000  1.4279           -0.0698  +0.0500      -0.0942  +0.1019
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======

Hand-off views
--------------

``make handoff``, ``make handoff_timing_check`` and ``make
handoff_equivalence`` in the release run::

  gds: top tarawa_abc, 3220.0 x 3220.0 um, die of the DEF 3220.0 x 3220.0 um
  PASS hand-off GDS: outline of the die, seal ring and fill
  PASS pad order, count, cells and pitch as in the specification
  PASS hand-off views read back
  PASS board budgets as in the functional constraints
  slow: 120 checks, view - flat -5.3 ps (rd_data[0] setup rise) to +0.8 ps (adc_b[9] setup rise), 22 equal to sign-off's listed slack
  typ: 120 checks, view - flat -8.4 ps (rd_data[1] hold fall) to +1.9 ps (rd_data[0] hold rise), 22 equal to sign-off's listed slack
  fast: 120 checks, view - flat -3.2 ps (rd_data[3] setup fall) to +0.3 ps (cmd_frame hold rise), 22 equal to sign-off's listed slack
  PASS no view is more than 20 ps kinder than flat timing
  result equivalent
  compare_points 3278

``make integration_notes HANDOFF_LAYOUT_RUN=release-3.0
HANDOFF_SIGNOFF_RUN=release-3.0`` then wrote every generated part of the
integration note from the release run's outputs (1 min 26 s, exit 0).

Targets and results
-------------------

Targets come from the requirements and the locked limits
(``signoff/tarawa_abc_125.limits.toml``), and for the clock tree, the spare
cells and the fill aim from the specification. Every figure is from the
release run ``release-3.0`` (its sign-off, own scripts and hand-off checks)
unless the row names another run. ``runs/README.rst`` describes every run.
This table stood in the README while release 3.0 was current.

.. list-table::
   :header-rows: 1
   :widths: 40 22 24 14

   * - target
     - limit
     - measured
     - run
   * - ``core_clk`` at 125 MHz, slow corner, 5% OCV, functional
     - setup slack >= 0
     - +0.232 ns
     - release-3.0
   * - ``core_clk`` at 103 MHz (9.708 ns), the second grade
     - setup slack >= 0
     - covered by the 8.0 ns timing; the bench's ``sustained`` run (with ``domain_resets``) passes at 9.708 ns
     - release-3.0
   * - scan shift at 25 MHz, slow corner
     - setup slack >= 0
     - +0.797 ns
     - release-3.0
   * - hold, fast corner, functional and shift
     - hold slack >= 0
     - +0.102 ns and +0.102 ns
     - release-3.0
   * - port budgets, slew, capacitance and fanout
     - met
     - electrical 19 of 19, slack 42 of 42, corners 12 of 12
     - release-3.0
   * - throughput, sustained workload at 8.0 ns
     - at least 399 MS/s
     - 399.78 MS/s
     - release-3.0 (bench ``workload``)
   * - readout time
     - at most 330 us
     - 328.11 us
     - release-3.0 (bench ``workload``)
   * - bench at both core periods
     - every run passes
     - 12 runs, 17 of 17 items; ``sustained`` at 9.708 ns, the rest at 8.0 ns
     - release-3.0
   * - size
     - about 30,000 cells (limit 60,000)
     - 42,966 after synthesis, 51,496 placed
     - release-3.0
   * - die
     - at most 10,368,400 um2 (goal)
     - 3,220 x 3,220 um (10,368,400 um2), core 2,480 um
     - release-3.0
   * - core utilization with the spare cells
     - 51.5 to 52.0%
     - 51.71%
     - release-3.0
   * - core_clk insertion, slow
     - at most 3.5 ns
     - 3.105 ns (SRAM pins 2.002 to 2.255 ns)
     - release-3.0
   * - skew, counting SRAM internal clock delay
     - at most 0.6 ns
     - core_clk 0.332 ns with the SRAMs, adc_clk 0.180 ns, host_clk 0.395 ns
     - release-3.0
   * - spare flip-flops inside their domain's latency range
     - every one
     - 0 outside in each of the three domains
     - release-3.0
   * - hold buffers
     - under 8% of cell area
     - 1.16%
     - release-3.0
   * - static IR drop
     - at most 3% per rail
     - 0.227% (2.72 mV)
     - release-3.0
   * - DC current limits of the grid and pad connections
     - technology LEF
     - pass, worst 22.4% of the limit (VSS Metal1)
     - release-3.0
   * - clock-pin slew, every corner and mode
     - 0.22 ns (constraints)
     - worst 0.154 ns
     - release-3.0
   * - TopMetal2 wide-line spacing
     - 5 um over 50 um runs
     - 0 violations
     - release-3.0
   * - DRC, LVS, antennas
     - no violation, no waiver
     - DRC 0; LVS 22 of 22; antennas 1 of 1. The kit's full deck without ``--release`` (863 rules, the extra rules included) on the release GDS: no counted marker
     - release-3.0; drc-full-3.0
   * - timing with the metal fill's coupling (fill as grounded metal, every corner and mode)
     - setup and hold slack >= 0
     - setup +0.231 ns, hold +0.098 ns (without fill +0.231 and +0.102 ns); net capacitance +4.5%
     - fill-timing-3.0
   * - metal fill coverage of every 800 um window
     - 25% (rule); our aim 26%
     - worst 26.45% (Metal2, west strip)
     - release-3.0 (``make window_coverage``)
   * - scan chains and start-up
     - flushed at 25 MHz; no control output unknown after reset
     - 4,545 scan flip-flops on four chains, flushed; start-up 0 unknown
     - release-3.0
   * - spare islands and reach
     - 40 to 45; aim 300 um, fails over 400 um
     - 44 islands; reach 359.3 um (over the aim, within the bound)
     - release-3.0
   * - mutants and coverage
     - 26 of 30, 14 of 20; 90% of lines and branches
     - 29 of 30 and 19 of 20 (survivors 25 and 92 proven pin-equal by ``make mutant_proofs``); 99.66% and 99.30%
     - release-3.0
   * - deliberate faults
     - each caught
     - 18 of 18
     - release-3.0
   * - equivalence and crossings
     - pass
     - equiv 6 of 6, rtl 7 of 7, crossings 8 of 8
     - release-3.0
   * - LMS update exact at every ``mu``
     - proved
     - 49 problems proved in 1 min 49 s, 50 controls each end in a counterexample
     - proofs-3.0
   * - our timing against sign-off's at the ports
     - within 20 ps
     - pass
     - corr-3.0
   * - hand-off views
     - Liberty within the flat timing at every port; netlist equal to the RTL
     - views within -8.4 to +1.9 ps of flat timing at every port and corner; netlist equivalent (3,278 compare points)
     - release-3.0
   * - power on the workload
     - (reported)
     - 51.48 mW
     - release-3.0
   * - the record of ``signoff-p8``
     - main figures within 2%
     - 20 of 20
     - release-3.0
   * - CI
     - passes
     - exit 0 in 11 min 57 s, beside the release run
     - ci-3.0

Open items
----------

- The spare reach is 359.3 um (``release-3.0``'s spare check), within the
  check's 400 um but over the plan's aim of 300 um. The 44 islands that the
  utilization band allows do not reach the aim on this outline.
- The worst metal fill window reads 26.45% on Metal2 (``release-3.0``'s
  layout, ``make window_coverage``), 1.45 points over the rule. The kit's
  extra DRC rules, which ``--release`` skips, ran on ``layout-p8`` and, after
  the release, on the release layout itself (``drc-full-3.0``, no counted
  marker). Neither the flow's extraction nor sign-off's counts the fill's
  coupling. Our fill puts more squares beside signal wires than the kit's
  did, at the same 0.42 um, and ``fill-timing-3.0`` priced it afterwards as
  grounded metal: setup +0.231 ns and hold +0.098 ns with the fill (runs/,
  timing of release 3.0 with the metal fill).
- Each lane's LMS update stands 281 to 658 um from its canceller. The plan
  wanted them side by side. The specification's floorplan now describes the
  placement that the layout has and why, and no check holds it.
- The formal proof of the LMS update is against release 2.0's RTL, not
  against the update rule, which only the directed simulation checks. The
  one-problem ``make lms_equivalence`` stays undecided and is not counted.
- ``header_counts`` and ``first_record`` run only as the openers of
  ``malformed`` and ``push_error``, since twelve runs must hold fourteen pairs
  of case and grade and the test mode run. The twelve runs took 39.3 s of
  simulator time in ``signoff-p8`` and 42.5 s in ``release-3.0`` (beside CI
  and the proofs), against the 40 s that the sign-off command asks of them
  together and does not enforce. The ``hold`` run alone takes about 10 s.
- Mutants 25 and 92 survive the bench and are proven to change no pin
  (``make mutant_proofs``).
- The stage delay table of the specification is measured with ideal clocks.
- The ``host_clk`` skew of 0.395 ns rests on the falling-edge readout
  registers' own leaves. The clock note gives the readout window at the
  pins. The pad still passes the falling edge 0.58 ns after the rising one.
- Sign-off's RTL check leaves 384 of its 16,667 compare points to random
  cycles. Our proof of the netlist against the RTL covers them.
- A release before 3.0 checked against today's locked files reports ``LOCK
  FAIL``, since it lacks ``signoff/tarawa_abc_125.limits.toml`` (tarawa-abc
  integration, Earlier releases).
