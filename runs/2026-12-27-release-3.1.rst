Release 3.1
===========

Release 3.1 is commit ``b515510``. It is release 3.0's chip at the same
125 MHz grade with less power on the core rail: the same pins and function
cycle for cycle, the same die, core, pad ring, package and bonding, and
every limit of release 3.0, with the goal ``core_power_mw`` of at most
30.4 mW that the locked limits add. The commits after ``b515510`` add only
documents, records and the integration note's generated parts.

Changes from release 3.0
------------------------

- Activity clock gates in every lane unit. The sequencer gives registered
  flags for the canceller, the LMS update and the averager, and each
  register group loads through a gate on its own load condition. Stage T's
  capture and the averager's capture and write strobe keep enables of their
  own, which also open in a bubble (design review P1). Every new gate opens
  in reset and on ``scan_en``; the four scan chains keep 1,141 flip-flops
  each (specification, Activity clock gates).
- Bin reads once per step, with the read data registers of both SRAM kinds
  on gated clocks at their macros; the readout's header, template word,
  return and bin data registers gated; the port B adder isolated.
- Every clock gate is set at the centre of its registers before the tree is
  built, so its branch splits low in the tree (``flow/clock_gate_place.tcl``).
- The falling-edge readout registers' resets get buffers of their own before
  the scan shift hold repair, and their clock leaves one more buffer, which
  closed ``layout-a1``'s recovery and ``host_clk`` skew misses (runs/,
  release 3.1 closure).
- The utilization check holds the die and core to release 3.0's and the
  utilization to at most 52%.
- The clock note gives every gated group, and the integration note power by
  unit and kind beside the own SRAM access count.

Runs
----

- ``release-3.1``: a fresh clone of ``b515510`` with ``build/`` linked to an
  empty folder, then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``.
  The layout took 16 minutes and sign-off 65 minutes, beside ``ci-3.1b`` and
  the second build, and the whole run 1 h 25 min with exit 0. Sign-off
  ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=36.521 period_ns=8 setup_slack_ns=0.46241
    hold_slack_ns=0.10027 ... core_power_mw=23.052
    SIGNOFF PASS tarawa_abc_125: 30 passed; not applicable: lock, frozen, rebuilt, levels

  Its final DEF and GDS are ``layout-b1``'s, so every figure of
  ``signoff-b1`` holds for it, and the record check found its 21 figures
  within 2% of them.
- ``layout-3.1b``: ``make layout`` in another fresh clone of ``b515510``,
  beside the release run's sign-off, in 15 min 30 s. Its final DEF has the
  release's SHA-256 (``fcf37998...6f6a``). KLayout's comparison finds its GDS
  identical to the release's; the files differ in 1,676 bytes of cell time
  stamps. The same comparison reports release 3.0's GDS as different.
- ``signoff-b1`` judged ``layout-b1``, whose final DEF is byte for byte the
  release's and whose GDS KLayout finds identical, with the whole sign-off
  and no ``--release``: SIGNOFF PASS with 30 checks in 1 h 29 min, the kit's
  extra DRC rules included (runs/, release 3.1 closure). Its figures are in
  runs/signoff.csv, against which the release run's record check compared.
- ``ci-3.1b``: ``.ci/run`` on ``8094bca`` (the release commit and the
  pictures) with an empty ``HOME``, beside the release run: exit 0 in 570 s.
- ``compare-3.1`` and ``gating-proofs-3.1``: release 3.1's RTL against
  release 3.0's at every pin (8 of 8 runs) and per unit (three proofs by
  k-induction), each with its controls failing (specification, Showing that
  nothing changed at the pins). ``mutants-3.1``: the five surviving mutants
  proven pin-equal.
- ``fill-timing-3.1``: ``make fill_timing`` on ``layout-b1``, the release
  layout, with its 975,909 Metal1 to Metal5 fill squares as grounded metal.

Timing with the metal fill
--------------------------

.. list-table:: Worst slack (ns) without and with the fill, ``fill-timing-3.1``
   :header-rows: 1
   :widths: 12 22 16 16 16 18

   * - mode
     - corner
     - setup, no fill
     - setup, fill
     - hold, no fill
     - hold, fill
   * - func
     - slow_1p08V_125C
     - +0.4623
     - +0.3727
     - +0.3234
     - +0.3368
   * - func
     - typ_1p20V_25C
     - +0.6600
     - +0.6564
     - +0.2100
     - +0.2174
   * - func
     - fast_1p32V_m40C
     - +0.7865
     - +0.7819
     - +0.1137
     - +0.1198
   * - shift
     - slow_1p08V_125C
     - +1.1726
     - +0.9644
     - +0.2779
     - +0.2787
   * - shift
     - typ_1p20V_25C
     - +4.3839
     - +4.2657
     - +0.1707
     - +0.1719
   * - shift
     - fast_1p32V_m40C
     - +6.0434
     - +5.9684
     - +0.1002
     - +0.1013

Without fill every slack is within 0.5 ps of ``signoff-b1``'s. No endpoint
fails with the fill. The worst functional setup path moves to the readout's
``bin_data[7]``, from lane 3's ``half_last[1]``, which loses 0.167 ns to the
fill, while the 2P read paths, release 3.1's worst without fill, gain
about 0.01 ns. No net needs more distance from the fill in this release.

What ``--release`` left out
---------------------------

``--release`` skipped the kit's extra DRC rules, as in release 3.0::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells

They ran in ``signoff-b1`` on the same layout and found nothing, and the
987 Pad.fR markers inside the kit's pad cells were not counted in either
run. The bench's twelve runs took 51.3 s of simulator time in the release
run (67.2 s in ``signoff-b1``), against the 40 s that sign-off asks and does
not enforce. The gated RTL simulates about 1.7 times slower than release
3.0's, partly in the kit's clock gate model.

Own scripts
-----------

From ``make signoff_scripts`` in the release run::

  utilization 51.30% against at most 52.0%
  core_clk flops        3721 pins, insertion 2.738 to 2.996 ns, skew 0.258 ns
  adc_clk flops          411 pins, insertion 1.628 to 1.713 ns, skew 0.085 ns
  host_clk flops         434 pins, insertion 2.119 to 2.587 ns, skew 0.468 ns
  core_clk with SRAMs   3741 pins, insertion 1.898 to 2.996 ns, skew 0.329 ns
  core_clk spares  35 at 2.747 to 2.946 ns, registers  3686 at 2.738 to 2.996 ns, 0 spares outside
  hold buffer share 1.33% against 8%
  reach 358.3 um, from rebuffer11121 at (837.1, 931.8) in the between macros to island moutha0

Current density (worst 11.2% of the Metal1 limit), TopMetal2 spacing,
clock-pin slew (worst 0.148 ns against 0.22 ns), start-up, scan chains and
shift (four chains of 1,141 flip-flops), signal layers, unloaded cells and
the spare check passed too. ``make window_coverage`` gives the worst fill
window at 26.15% (Metal3).

Timing
------

``make timing_record`` on the release run:

.. table:: Worst slack by mode and corner (ns), ``release-3.1``

   =====  ===============  =======  ============  =======  =====
   Mode   Corner           Setup    Check         Hold     Check
   =====  ===============  =======  ============  =======  =====
   func   slow_1p08V_125C  +0.4624  setup         +0.3233  hold
   func   typ_1p20V_25C    +0.6600  output setup  +0.2100  hold
   func   fast_1p32V_m40C  +0.7865  output setup  +0.1138  hold
   shift  slow_1p08V_125C  +1.1730  output setup  +0.2775  hold
   shift  typ_1p20V_25C    +4.3837  output setup  +0.1710  hold
   shift  fast_1p32V_m40C  +6.0433  output setup  +0.1003  hold
   =====  ===============  =======  ============  =======  =====

The three worst setup paths are 2P reads of ``bins_b0_0``, from the macro's
clock pin at 2.069 ns to its read register at 2.764 ns, with 0.226 ns of
CRPR, which leaves +0.462 ns after the read (design review P3). The worst
hold path is scan shift's, into a template read register, at +0.100 ns.
Release 3.0's worst setup path, inside lane 3's LMS update, lost 0.448 ns to
the skew between its launch and capture branches. Release 3.1's clock gates
stand beside their registers, and the worst C4 local skew of any lane is
-0.047 ns.

Power
-----

Sign-off's power on the workload at 8.0 ns is 36.52 mW, 23.05 mW of it in
the core, against the goal's 30.4 mW and release 3.0's 38.02 mW. The
integration note gives it by unit and kind (Power by unit and kind), and the
RTL freeze record gives the change of each unit. The own count of SRAM
accesses (``release-3.1-sram-count``) prices the twelve SRAMs at 13.64 mW
against sign-off's 2.02 mW (release 3.0: 14.93 against 2.36 mW). Each bin
SRAM now reads 16,384 times in the workload, once a step, where release 3.0
read 20,224 times. With the difference the static drop is at most 14.0 mV
(1.17%), and the most loaded supply pad carries at most 15.6 mA. These SRAM
figures are estimates.

Hand-off views
--------------

``make handoff``, ``make handoff_timing_check`` and ``make
handoff_equivalence`` in the release run::

  PASS hand-off GDS: outline of the die, seal ring and fill
  PASS pad order, count, cells and pitch as in the specification
  PASS hand-off views read back
  slow: 120 checks, view - flat -5.3 ps (rd_data[4] setup rise) to +0.8 ps (adc_b[7] setup rise)
  typ: 120 checks, view - flat -6.4 ps (rd_data[0] setup fall) to +1.9 ps (rd_data[1] hold rise)
  fast: 120 checks, view - flat -3.2 ps (rd_data[4] setup fall) to +0.5 ps (adc_push hold rise)
  PASS no view is more than 20 ps kinder than flat timing
  result equivalent
  compare_points 3410

``make integration_notes HANDOFF_LAYOUT_RUN=release-3.1
HANDOFF_SIGNOFF_RUN=release-3.1`` then wrote every generated part of the
integration note from the release run's outputs, the gated groups and the
power part among them (1 min 28 s, exit 0).

Open items
----------

- The own SRAM count puts the twelve macros 11.92 mW above sign-off's
  figure, on which the goal is judged. With the count in place of sign-off's
  SRAM figure the core would take 34.97 mW, over the goal's 30.4 mW, against
  50.89 mW for release 3.0 on the same basis (38.02 + 12.87 mW), so the
  saving is 31% on that basis and 39% on sign-off's. The goal is sign-off's
  figure, as the locked limit defines it, and both SRAM figures are
  estimates.
- The bench's simulator time is over the 40 s that sign-off asks.
- The gating proofs cover channel A's three units; the readout's gated
  registers (header words, template word, return data, ``bin_data``) rest on
  the comparison. Neither covers test mode, scan shift or the netlist.
- The spare flip-flops' share of the ``core_clk`` tree doubled to 1.82 mW
  (``timing-a1``), since they join ungated nets through delay buffers.
- The tree buffers are release 3.0's choice; the ``sg13g2_buf_8`` comparison
  ran at the tree stage on release 3.0's RTL only.
- Carried from release 3.0: the spare reach (358.3 um) over the 300 um aim,
  the LMS placement apart from the canceller, the LMS proof against release
  2.0's RTL, and 384 of 16,724 RTL compare points left to random cycles.
- Release 3.0 and earlier, judged against today's locked files, report
  ``LOCK FAIL``, since the lock now holds the core power goal.
