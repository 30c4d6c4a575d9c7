First full pass of release 4.0
==============================

The first full layout of the single-port bin derivative, on the outline
that ``make outline`` gave at the RTL freeze, judged by sign-off at level
``tarawa_abc_1p`` without ``--release``, so that the kit's full DRC deck ran,
and by every own script.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - ``layout-4.0``
     - ``make layout`` in a fresh clone of ``90d200e`` (RTL frozen at
       ``4a95039``), 12 min 10 s on 8 threads. Final DEF SHA-256
       ``a53577de...020d``.
   * - ``signoff-4.0``
     - ``signoff run signoff/tarawa_abc_1p.toml -j 10`` on a layout built
       from the same files in a worktree, whose final DEF is byte for byte
       ``layout-4.0``'s, in 53 min. Its source-only groups (bench, mutants,
       coverage, faults, gate simulation) read that worktree, which held
       release 3.1's test cases, so ``func-4.0`` ran them again.
   * - ``func-4.0``
     - ``signoff run --only lock,design,bench,mutants,coverage,faults,gatesim``
       in the clone of ``layout-4.0``, with the new cases.
   * - ``ci-4.0``
     - ``.ci/run`` in a fresh clone of ``f439b98`` with an empty ``HOME``:
       the model's tests, the cases check, the bench, mutants and coverage,
       the flow through placement with its checks, ``signoff run --early``
       and both equivalence proofs. Exit 0 in 8 min 5 s.
   * - ``scripts-4.0``
     - ``make -k signoff_scripts`` on ``layout-4.0`` with ``signoff-4.0``'s
       parasitics, then ``make timing_record``, ``make bin_paths``, and the
       power breakdown and own SRAM count.

Outline and layout
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - target
     - ``layout-4.0``
   * - core
     - 52% utilization at freeze
     - 2,004.48 x 2,003.40 um (``make outline``: 1,999.8 um, rounded to 2,005)
   * - die area
     - at most 7,776,300 um2
     - 2,745 x 2,745 um, 7,535,025 um2 (27.3% under release 3.1's 10,368,400)
   * - utilization
     - 51.5 to 52.0%
     - 51.70%, 701,318 um2 of standard cells in 46,032 cells
   * - pad pitch
     - from the die, about 105 um
     - 105.25 um, release 3.1's order and sides
   * - spare islands and reach
     - aim 300 um, bound 400 um
     - 40 islands, 295.6 um
   * - scan chains
     - four, flushed at 25 MHz
     - 1,137, 1,137, 1,137 and 1,139 flip-flops, flushed
   * - ``core_clk`` insertion and skew with the SRAMs
     - at most 3.5 ns and 0.6 ns
     - 1.608 to 2.730 ns, skew 0.315 ns
   * - ``host_clk`` and ``adc_clk`` skew
     - 0.6 ns
     - 0.411 and 0.227 ns
   * - hold buffers
     - under 8%
     - 1.16% (629 cells)
   * - static IR drop
     - at most 3% a rail
     - 0.120% (1.44 mV)
   * - current density
     - within the technology LEF
     - worst 10.8% (VSS Metal1)

Clock note
----------

The clock check (``make check_clock_tree``) writes the note by macro group,
domain and each of the 78 gated groups. Its lines for the domains, the
macro groups, the spares, the four bin read registers and lane A0's
averager, from ``scripts-4.0``::

   internal clock delay of RM_IHPSG13_1P_1024x64_c2_bm_bist 1.051 ns
   internal clock delay of RM_IHPSG13_1P_512x32_c2_bm_bist 0.908 ns
   core_clk flops        3705 pins, insertion 2.414 to 2.730 ns, skew 0.315 ns (early scan_lockup_3_293/GATE_N, late u_core.gen_lane[1].u_averager.bins_write_data[55]$_SDFF_PP0_/CLK)
   adc_clk flops          413 pins, insertion 1.537 to 1.764 ns, skew 0.227 ns (early scan_lockup_3_705/GATE_N, late u_core.u_capture.u_fifo.g_entry[2].data[32]$_DFF_PN0_/CLK)
   host_clk flops         432 pins, insertion 1.810 to 2.221 ns, skew 0.411 ns (early spare_fill4_ff/CLK, late u_core.u_host.high_data[1]$_DFF_NN0_/CLK)
   bin SRAMs                4 pins, insertion 1.624 to 1.625 ns, skew 0.001 ns (early u_core.bins_a0.u_macro/A_CLK, late u_core.bins_b0.u_macro/A_CLK)
   template SRAMs           4 pins, insertion 1.608 to 1.753 ns, skew 0.145 ns (early u_core.tmpl_b_1.u_macro/A_CLK, late u_core.tmpl_a_1.u_macro/A_CLK)
   core_clk with SRAMs   3713 pins, insertion 1.608 to 2.730 ns, skew 0.315 ns (early scan_lockup_3_293/GATE_N, late u_core.gen_lane[1].u_averager.bins_write_data[55]$_SDFF_PP0_/CLK)
   core_clk spares  31 at 2.432 to 2.656 ns, registers  3674 at 2.414 to 2.730 ns, 0 spares outside
   adc_clk  spares   4 at 1.643 to 1.740 ns, registers   409 at 1.537 to 1.764 ns, 0 spares outside
   host_clk spares   5 at 1.810 to 1.906 ns, registers   427 at 1.816 to 2.221 ns, 1 spares outside
   u_core.bins_a0.u_read_data_gate.u_gate          64 pins, gate 1.987 ns, insertion 2.697 to 2.711 ns, skew 0.014 ns, lead 0.710 ns
   u_core.bins_a1.u_read_data_gate.u_gate          64 pins, gate 1.987 ns, insertion 2.696 to 2.711 ns, skew 0.015 ns, lead 0.710 ns
   u_core.bins_b0.u_read_data_gate.u_gate          64 pins, gate 1.981 ns, insertion 2.635 to 2.649 ns, skew 0.014 ns, lead 0.655 ns
   u_core.bins_b1.u_read_data_gate.u_gate          64 pins, gate 1.931 ns, insertion 2.632 to 2.653 ns, skew 0.021 ns, lead 0.701 ns
   u_core.gen_lane[0].u_averager.u_high_gate.u_gate   27 pins, gate 1.841 ns, insertion 2.623 to 2.716 ns, skew 0.093 ns, lead 0.782 ns
   u_core.gen_lane[0].u_averager.u_low_gate.u_gate   16 pins, gate 2.050 ns, insertion 2.632 to 2.668 ns, skew 0.036 ns, lead 0.582 ns
   u_core.gen_lane[0].u_averager.u_port_gate.u_gate   12 pins, gate 1.997 ns, insertion 2.651 to 2.670 ns, skew 0.019 ns, lead 0.654 ns
   u_core.gen_lane[0].u_averager.u_write_data_gate.u_gate   64 pins, gate 1.914 ns, insertion 2.681 to 2.695 ns, skew 0.014 ns, lead 0.767 ns

Pads and bonding
----------------

``make pad_list`` on ``layout-4.0``'s final DEF checks the count, order, cells
and pitch of the pads against the specification (``PASS pad order, count,
cells and pitch as in the specification``) and writes the bonding diagram
below (``scripts/pad_list.py``, copied here unchanged). The order and sides
are release 3.1's, and the pitch is 105.25 um against 129 um. The
integration note still gives release 3.1's pad list, since it is written
from a release run.

::

   tarawa_abc, die 2745 x 2745 um, pad pitch 105.25 um, top view, not to scale, * marks pin 1

                   80 79 78 77 76 75 74 73 72 71 70 69 68 67 66 65 64 63 62 61
                +---------------------------------------------------------------+
     adc_clk  1 |*                                                              | 60 IOVDD
   adc_a[15]  2 |                                                               | 59 rd_data[7]
   adc_a[14]  3 |                                                               | 58 rd_data[6]
   adc_a[13]  4 |                                                               | 57 IOVSS
   adc_a[12]  5 |                                                               | 56 rd_data[5]
         VDD  6 |                                                               | 55 rd_data[4]
   adc_a[11]  7 |                                                               | 54 rd_clk
   adc_a[10]  8 |                                                               | 53 rd_valid
    adc_a[9]  9 |                                                               | 52 rd_data[3]
    adc_a[8] 10 |                                                               | 51 rd_data[2]
       IOVDD 11 |                                                               | 50 IOVDD
    adc_a[7] 12 |                                                               | 49 rd_data[1]
    adc_a[6] 13 |                                                               | 48 rd_data[0]
    adc_a[5] 14 |                                                               | 47 IOVSS
    adc_a[4] 15 |                                                               | 46 host_clk
         VSS 16 |                                                               | 45 cmd_frame
    adc_a[3] 17 |                                                               | 44 cmd_data[3]
    adc_a[2] 18 |                                                               | 43 cmd_data[2]
    adc_a[1] 19 |                                                               | 42 cmd_data[1]
    adc_a[0] 20 |                                                               | 41 cmd_data[0]
                +---------------------------------------------------------------+
                   21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40

   north edge
     61 VSS         62 adc_b[0]    63 adc_b[1]    64 adc_b[2]    65 adc_b[3]
     66 IOVSS       67 adc_b[4]    68 adc_b[5]    69 adc_b[6]    70 adc_b[7]
     71 IOVDD       72 adc_b[8]    73 adc_b[9]    74 adc_b[10]   75 adc_b[11]
     76 VDD         77 adc_b[12]   78 adc_b[13]   79 adc_b[14]   80 adc_b[15]

   south edge
     21 core_clk    22 adc_push    23 adc_blank   24 adc_mode    25 VDD
     26 VSS         27 VDD         28 VSS         29 IOVDD       30 rst_n
     31 scan_en     32 test_mode   33 IOVSS       34 VDD         35 VSS
     36 VDD         37 VSS         38 IOVSS       39 host_ready  40 host_error

Sign-off by check (``signoff-4.0``)
-----------------------------------

``SIGNOFF FAIL tarawa_abc_1p (not signed off): 28 passed; failed: drc,
record; not applicable: lock, frozen, rebuilt, levels``. Passed: design,
size, structure, antenna, bench, placement, crossings, parasitics,
electrical, corners, slack, coverage, grid, clocks, constrained, exceptions,
sdc, equiv, macros, power, rtl, routing, ir, lvs, gatesim, mutants, goals and
faults. ``lock`` is not applicable in a worktree outside the project's
folder; ``signoff lock`` in the project gives LOCK PASS.

Two checks failed.

- **drc**: 3 of 5 items. The density deck found Metal2 at 23.07% in the
  800 um window (400..1200, 400..1200 um), and Metal3 at 22.86% there and
  24.44% in the window (400..1200, 800..1600 um), against 25%::

     fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
     fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

  Both windows lie over channel A's canceller and LMS logic at the west
  strip's south end, which the smaller core packs tighter than release 3.1
  did. Our fill keeps the kit's squares and spacings, and between the dense
  lane cells it finds too few gaps wide enough for a square. Release 3.0's
  first pass missed in the same place for the same reason (runs/, first
  full pass of release 3.0). The base deck, the extra rules and LVS found
  nothing, and the 987 Pad.fR markers inside the kit's pad cells are not
  counted, as before.
- **record**: ``runs/signoff.csv`` had no row for the new level, and the run
  did not use ``--record``. ``record-4.0`` then ran ``signoff run --record
  --only design,bench,size,placement,routing,parasitics,slack,power,constrained,exceptions,sdc,goals``
  on ``layout-4.0`` (12 passed, 13 min) and wrote its 19 figures, each equal
  to ``signoff-4.0``'s, into ``runs/signoff.csv``.

``func-4.0`` ran the source-only groups again with the new cases, at
``90d200e``: design, bench (17 of 17, 47 s of simulator time), coverage,
gate simulation (24 of 24), mutants (86.7% of all and 95.0% of the control
set caught, survivors 4, 6, 9, 24 and 94, which ``make mutant_proofs``
proves pin-equal) and faults (18 of 18) pass.

The locked goals pass: ``die_area_um2`` 7,535,025 against 7,776,300, and
``core_power_mw`` 21.79 against 30.4.

Own scripts (``scripts-4.0``)
-----------------------------

All pass but one. The clock check fails::

   host_clk spares   5 at 1.810 to 1.906 ns, registers   427 at 1.816 to 2.221 ns, 1 spares outside
   FAIL host_clk: 1 spare flip-flops outside the registers' latency range

The spare step joins each spare flip-flop at the median latency of its
tree's ungated registers. On ``host_clk`` that put ``spare_fill4_ff`` 6 ps
ahead of the earliest register. Skew with the spares is 0.411 ns, inside
0.6 ns, and sign-off's clocks check passes.

Timing
------

.. list-table:: Worst slack by mode and corner (ns), from ``make timing_record``
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.167
     - +0.315
   * - func
     - typical
     - +0.653
     - +0.189
   * - func
     - fast
     - +0.782
     - +0.109
   * - shift
     - slow
     - +1.020
     - +0.255
   * - shift
     - typical
     - +4.499
     - +0.162
   * - shift
     - fast
     - +6.157
     - +0.100

The worst setup path is not a bin path. It runs in lane A1 from an LMS
weight to a canceller product (6.999 ns of data), and loses 0.362 ns to
skew, launched at 2.768 ns and captured at 2.406 ns.

The bin paths at the slow corner with OCV, the scan flip-flops, the clock
gates and the 0.3 ns uncertainty (``make bin_paths``):

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - path group
     - slack (ns)
     - worst path
   * - single-port read, macro to read register
     - +0.567
     - ``bins_b1`` ``A_DOUT[46]`` to ``read_data_q[46]``
   * - 64-bit write data, read register through the adders
     - +0.862
     - ``bins_a1.read_data_q[1]`` to lane A1 ``bins_write_data[28]``
   * - errors into the write data
     - +1.071
     - lane B0 ``error_high[0]`` to ``bins_write_data[63]``
   * - port registers to the macro's enables
     - +5.011
     - lane A1 ``bins_read`` to ``bins_a1`` ``A_MEN``
   * - port registers to the macro's address
     - +5.897
     - lane A0 ``bins_address[8]`` to ``bins_a0`` ``A_ADDR[8]``
   * - write data to the macro
     - +6.394
     - lane A1 ``bins_write_data[49]`` to ``bins_a1`` ``A_DIN[49]``
   * - read register to the readout
     - +3.430
     - ``bins_b1.read_data_q[2]`` to ``bin_data[2]``

The read takes 7.732 ns from the macro's clock pin (access with the 5%
derate), the read register's clock comes 0.748 ns after the macro's, and the
scan flip-flop's setup is 0.316 ns. The write path starts at that late read
register clock (2.833 ns) and ripples through the 32-bit adder in 5.7 ns.
What we would change next: the read register's lead is bought back from the
write path, so a faster adder (a carry-select upper half) would give both
paths room, and a plain flip-flop in place of the scan one at the read
register would save about 0.1 ns of setup. Neither binds today.

Power
-----

Sign-off's power on the locked workload at 8.0 ns, typical corner, by kind
(``make power_breakdown``), against release 3.1's release run:

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - ``release-3.1``
     - ``signoff-4.0``
   * - clock network
     - 9.49
     - 7.71
   * - sequential
     - 8.98
     - 8.71
   * - combinational
     - 2.55
     - 2.29
   * - macros
     - 2.02
     - 3.08
   * - core (all but pads)
     - 23.05
     - 21.79
   * - pads
     - 13.47
     - 13.44

The own SRAM access count (``make sram_energy``'s script, the workload
simulated with the access monitor, ``count-4.0``) gives each bin macro
16,384 reads and 16,384 writes, and all twelve SRAMs 13.28 mW against
sign-off's 3.08 mW (release 3.1: 13.64 against 2.02 mW). On that basis the
core takes 31.99 mW against release 3.1's 34.97 mW, over the 30.4 mW goal.
Both SRAM figures are estimates: sign-off prices the macros from their pin
duty, and our count from the typical Liberty's access energies. With our
count the worst static drop is at most 8.10 mV (0.67%). The integration
note's supply rows were not regenerated for this layout, so the script ran
without them, and the pad current bound was not checked.

Second layout: both misses fixed (``layout-4.0b``)
--------------------------------------------------

Commit ``d266433`` fixed the two misses at their cause:

- The fill now sets Metal2 and Metal3 squares 0.8 um apart, above the
  rules' 0.6 um, instead of the kit's 1.5 and 2 um. The dense lane logic
  leaves narrow gaps, and the closer squares fit into more of them.
- The spare step now aims each spare flip-flop at the middle of the latency
  range of every register of its tree, gated ones included. It times a spare
  again on the next nets while it arrives outside that range.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - ``layout-4.0b``
     - ``make layout`` in a fresh clone of ``d266433``, 11 min 57 s. Its
       final DEF (SHA-256 ``eca3f3bf...9fdb``) is byte for byte that of the
       layout ``signoff-4.0b`` judged, and KLayout's comparison finds the
       two GDS files identical. The same comparison finds ``layout-4.0``'s
       GDS different.
   * - ``signoff-4.0b``
     - the full sign-off without ``--release`` on that layout, built in the
       worktree: ``SIGNOFF FAIL tarawa_abc_1p (not signed off): 29 passed;
       failed: record``. DRC passed every rule of the full deck, density
       included, and the rest passed as in ``signoff-4.0``. Only record
       failed, because the worktree's ``runs/signoff.csv`` had no row for the
       level.
   * - ``record-4.0b``
     - ``signoff run --record`` with the groups that give the main figures,
       on ``layout-4.0b``. It replaces ``record-4.0``'s row in
       ``runs/signoff.csv``.
   * - ``ci-4.0b``
     - ``.ci/run`` in a fresh clone of ``98697d7`` with an empty ``HOME``:
       exit 0 in 8 min 53 s.
   * - ``signoff-4.0c``
     - the full sign-off without ``--release`` in ``layout-4.0b``'s clone,
       with the record row: ``SIGNOFF FAIL tarawa_abc_1p (not signed off):
       29 passed; failed: faults``, the faults' project copies having run
       out of disk space. Record passed 21 of 21, DRC with the full deck
       passed, setup +0.289 ns, hold +0.100 ns, core power 21.82 mW.
   * - ``faults-4.0c``
     - ``signoff run --only faults -j 4`` in the same clone: {faults}.
   * - ``scripts-4.0b``
     - every own script on ``layout-4.0b`` with ``signoff-4.0b``'s
       parasitics. All pass, the clock check included: the ``host_clk``
       spares arrive at 1.868 to 1.974 ns, inside the registers' 1.816 to
       2.211 ns.

.. list-table:: ``layout-4.0`` against ``layout-4.0b``
   :header-rows: 1

   * - figure
     - ``signoff-4.0``
     - ``signoff-4.0b``
   * - failed checks
     - drc, record
     - record (no row in the worktree)
   * - Metal2 and Metal3 fill, worst window
     - 23.07% and 22.86%
     - every window at least 25%
   * - setup, worst (ns)
     - +0.167 (func slow)
     - +0.289 (shift slow; func slow +0.313)
   * - hold, worst (ns)
     - +0.100
     - +0.100
   * - ``core_clk`` insertion and skew with the SRAMs (ns)
     - 1.608 to 2.730, 0.315
     - 1.602 to 2.765, 0.350
   * - ``host_clk`` skew (ns)
     - 0.411
     - 0.395
   * - hold buffers
     - 1.16%
     - 1.19%
   * - 1P read and 64-bit write slack (ns)
     - +0.567 and +0.862
     - +0.574 and +0.735
   * - core power (mW)
     - 21.79
     - 21.82 (clock 7.73, sequential 8.71, combinational 2.30, macros 3.08)
   * - own clock check
     - one ``host_clk`` spare 6 ps early
     - pass

On ``layout-4.0b`` the worst setup path runs in shift mode, from ``scan_en``
to the host link's falling-edge ``high_data`` registers (+0.289 ns). In
``func`` at the slow corner the worst is +0.313 ns. Our SRAM count on
``signoff-4.0b`` still adds 10.20 mW (core 32.02 mW on that basis), with a
worst static drop of at most 8.32 mV.

``signoff/pending`` is empty. The misses of ``layout-4.0`` are fixed, and
no check fails on ``layout-4.0b`` once the record row is there.

Timing with the fill (``fill-timing-4.0b``)
--------------------------------------------

``make fill_timing`` on ``layout-4.0b`` puts its 1,068,769 fill squares into
a copy of the DEF as grounded metal and times every mode and corner. Every
slack stays positive, but ``func`` at the slow corner falls from +0.313 to
+0.016 ns::

   mode   corner             no fill with fill   change  endpoint (startpoint)
   func   slow_1p08V_125C    +0.3125   +0.0156  -0.2969  u_core.gen_lane[0].u_averager.bins_address[8]$_SDFFE_PP0P_/D (u_core.u_capture.u_fifo.u_write_sync_2.stage2$_DFF_PN0_/Q)
   shift  slow_1p08V_125C    +0.2898   +0.2125  -0.0773  u_core.u_host.high_data[7]$_DFF_NN0_/SCE (scan_en)

The path is the averager's read lookahead: the capture FIFO's synchronized
write pointer gives ``next_step``, which decides lane A0's port registers a
cycle ahead, and it crosses from the FIFO at the west edge to the bin column
at the east side. The closer Metal2 and Metal3 fill adds the coupling that
costs it 0.297 ns. The same run with the kit's spacing gave +0.106 ns. Net
capacitance grows by 5.8% in all.

Open items and what comes next
------------------------------

- The floorplan does not hold the sequencer and reset control at the west
  strip's south end, nor the capture FIFO at the north-west corner, as the
  plan's drawing after D4 puts them. Nothing constrains them, and the placer
  puts the sequencer between the two channels' template pairs and the FIFO
  at the middle of the west edge. A placement region at the south end was
  tried once, and global placement emptied the south end instead. The
  macros, port registers and templates follow the drawing. ``90d200e``'s
  commit message claims the sequencer's place wrongly.
- With the fill counted, the read lookahead from the FIFO to lane A0's port
  registers has only +0.016 ns. Next, we would shorten that path or register
  the lookahead one step earlier, before the fill spacing is kept.
- ``signoff-4.0c``, the full sign-off without ``--release`` in the fresh
  clone of ``layout-4.0b`` with the record row in place (44 min), passed 29
  checks, record (21 of 21) and DRC with the full deck among them, and
  ended ``SIGNOFF FAIL`` on faults alone: each of the 18 fault copies of the
  project stopped with ``[Errno 28] No space left on device`` in
  ``/var/tmp``, so no fault ran. ``faults-4.0c`` ran ``signoff run --only
  faults -j 4`` on the same clone once space was freed: 18 of 18 passed, each fault failing the bench, in 6 min. No single
  run has yet given ``SIGNOFF PASS`` for release 4.0.
- In ``layout-4.0``, the worst setup path lost 0.362 ns to skew between an
  LMS weight and a canceller product in lane A1.
- The bench takes 47 s of simulator time against the 40 s that sign-off
  asks and does not enforce.
- The own SRAM count puts the core over the goal, as an estimate.
