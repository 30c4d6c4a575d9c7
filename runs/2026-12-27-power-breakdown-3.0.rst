Power of release 3.0 by unit and kind
=====================================

Release 3.0 takes 51.48 mW on the bench's workload at 125 MHz in sign-off's
analysis (``release-3.0``, typical corner), 38.02 mW of it on the core rail
and 13.46 mW in the pad cells. Sign-off reports the power of every instance.
We summed it by unit and by kind, counted the workload's phases from its case
file, and counted the SRAM accesses of the same workload ourselves, because
sign-off prices the SRAMs low (design review P2). Every figure below names
its run: ``release-3.0`` for sign-off's power, ``sram-count-3.0`` for our
simulator run of the workload on release 3.0's RTL.

How the power is divided
------------------------

``scripts/power_breakdown.py`` reads the run's ``power/instances.tsv``, the
layout DEF (or a Verilog netlist) and the typical Liberty views. Registers,
macros and the kit cells that the RTL places by hand keep their hierarchical
names, so they go to their unit by name. Each SRAM unit is the macro with its
wrapper's registers. The clock network is traced from the clock ports of the
functional constraints, with their case analysis (``test_mode`` and
``scan_en`` low), through every cell whose output follows a clock, so the
test clock muxes pass only their functional input. Every cell on it belongs
to its domain's clock tree.

The flat logic goes by connectivity. A cell's power is split over the loads
of its outputs in equal parts. A register, a macro or a named clock gate or
mux takes its part for its unit, and a flat cell hands its part on to its
own loads in the same way. Pads take no part. A cell whose outputs reach no
register takes the units of the registers that drive it, and an antenna
diode goes with the other loads of its net. Fill and decap cells, which have
no signal pin, are "other". The clock trees are divided over the units in
the same way, by the register clock pins below each buffer, and we also give
the buffers that clock one unit alone.

Kinds follow sign-off's own grouping, which its power run writes beside the
instance table: macros, then pad cells, then every instance with a clocked
output, then registers, then the rest. The traced clock network holds the
same 1,091 core instances as sign-off's list, and every kind adds up to
sign-off's figure to 0.0001 mW:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - kind
     - breakdown (mW)
     - ``release-3.0`` (mW)
   * - clock network
     - 11.622
     - 11.622
   * - sequential
     - 18.502
     - 18.502
   * - combinational
     - 5.543
     - 5.543
   * - macro
     - 2.358
     - 2.358
   * - pad
     - 13.457
     - 13.457
   * - all
     - 51.481
     - 51.481

Units
-----

Registers are the unit's sequential power, of which the clock pins are the
part that the register's clock edges cost (21.25 fJ a toggle of an
``sg13g2_sdfrbpq_1`` clock pin, from the 347 such registers whose data never
moves in the workload). The tree share is the unit's part of its domain's
clock tree, and "alone" the buffers that clock nothing else. A lane row gives
each lane's total and the four lanes together in the other columns.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 10 11 12 13 10

   * - unit (``release-3.0``)
     - total (mW)
     - registers (mW)
     - logic (mW)
     - macro (mW)
     - clock pins (mW)
     - tree share (mW)
     - alone (mW)
   * - canceller A0, A1, B0, B1
     - 1.53, 1.49, 1.55, 1.44
     - 4.41
     - 1.59
     - 
     - 3.82
     - 1.98
     - 0.48
   * - LMS update A0, A1, B0, B1
     - 1.56, 1.59, 1.51, 1.64
     - 4.09
     - 2.21
     - 
     - 3.74
     - 2.05
     - 0.88
   * - averager A0, A1, B0, B1
     - 0.79, 0.80, 0.84, 0.82
     - 2.58
     - 0.67
     - 
     - 2.42
     - 1.10
     - 0.08
   * - sequencer
     - 0.93
     - 0.82
     - 0.11
     - 
     - 0.78
     - 0.60
     - 0.09
   * - capture FIFO
     - 2.18
     - 1.72
     - 0.45
     - 
     - 0.96
     - 1.17
     - 0.66
   * - host link
     - 2.36
     - 2.26
     - 0.10
     - 
     - 2.12
     - 1.65
     - 0.88
   * - bin readout registers in the core
     - 0.33
     - 0.21
     - 0.11
     - 
     - 0.21
     - 0.07
     - 0.01
   * - reset synchronizers
     - 0.03
     - 0.03
     - 
     - 
     - 0.02
     - 0.04
     - 
   * - eight bin SRAMs, 0.415 to 0.440 each
     - 3.40
     - 1.24
     - 0.09
     - 2.08
     - 1.22
     - 1.02
     - 0.06
   * - template SRAMs of mode 0, ``tmpl_a_0`` and ``tmpl_b_0``
     - 0.76
     - 0.45
     - 0.04
     - 0.27
     - 0.42
     - 0.31
     - 
   * - template SRAMs of mode 1, ``tmpl_a_1`` and ``tmpl_b_1``
     - 0.51
     - 0.47
     - 0.03
     - 0.01
     - 0.45
     - 0.29
     - 
   * - clock tree of ``core_clk``, ``adc_clk``, ``host_clk``
     - 9.64, 1.13, 0.85
     - 
     - 
     - 
     - 
     - 
     - 
   * - spare cells (44 islands)
     - 0.23
     - 0.22
     - 0.01
     - 
     - 0.21
     - 1.11
     - 0.52
   * - scan lock-up latches
     - 0.01
     - 0.01
     - 
     - 
     - 0.01
     - 0.16
     - 0.09
   * - decap and fill
     - 0.13
     - 
     - 0.13
     - 
     - 
     - 
     - 
   * - pads
     - 13.46
     - 
     - 
     - 
     - 
     - 0.08
     - 0.03

``make power_breakdown`` writes the same table with every lane and every
SRAM in a row of its own, and each clock tree's share by unit
(``power_breakdown.rst``).

Workload phases
---------------

``scripts/workload_phases.py`` counts the phases from the case file
(``tests/cases/core_8000ps/workload``). Idle words include the 199 that the
bench adds after the file's 115,237 until the case's end, so shares are of
the run's 115,436 words (1,154.4 us), the span that sign-off's power averages
over.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14

   * - phase
     - records
     - words
     - of the run
   * - idle, 41,082 of them while the templates load
     - 
     - 43,756
     - 37.9%
   * - blank records, tap hold off (4 before the run, 3 during the readout)
     - 7
     - 14,336
     - 12.4%
   * - blank records, tap hold on
     - 0
     - 0
     - 0%
   * - averaged records
     - 16
     - 32,768
     - 28.4%
   * - records held off by the readout
     - 12
     - 24,576
     - 21.3%
   * - all records
     - 35
     - 71,680
     - 62.1%

The readout is requested at 821,465 ns, after the sixteenth averaged record,
and 15 records follow it, three of them blank, as design review P4 has it.
Against the file's 115,237 words the records take 62.2%. The share of the
run in which each unit has work follows:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - unit
     - has work
     - when
   * - canceller
     - 62.1%
     - in every record
   * - LMS update
     - 12.4%
     - in blank records with the tap hold off
   * - averager
     - 32.6%
     - in averaged records (28.4%) and for the readout's 2,048 bin reads a
       lane, three core cycles each (4.3%)
   * - sequencer, capture FIFO
     - 100%
     - on every word

Own count of SRAM access energy
-------------------------------

``sram-count-3.0`` runs the locked bench's ``workload`` case on release 3.0's
RTL in the simulator, with ``scripts/sram_monitor.sv`` bound to both macro
types. The monitor counts each port's clock cycles by the state of MEN, WEN
and REN at the rising edge, as the clock pin's ``when`` groups in the macro's
Liberty split them, and the read cycles that repeat the previous cycle's
address. ``scripts/sram_energy.py`` prices every cycle with the typical
Liberty energy of its group (48.27 pJ a read and 58.92 pJ a write of the
two-port macro) over the run's 1,154,362.1 ns. The bench passed, with
``FIGURE msps 399.78`` and ``FIGURE readout_us 328.110`` as in
``release-3.0``. The script stops unless each port's MEN duty matches
sign-off's activity for it to 2%, so the count and sign-off's figure are of
the same workload.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 12 12 12 12

   * - macro
     - reads (repeated)
     - writes
     - MEN duty
     - own count (mW)
     - clock pin, p² x E (mW)
     - other pins (mW)
     - sign-off internal (mW)
     - sign-off row (mW)
   * - each bin SRAM
     - 20,224 (3,840)
     - 16,384
     - 0.1402
     - 1.682
     - 0.226
     - 0.032
     - 0.258
     - 0.260
   * - ``tmpl_a_0``, ``tmpl_b_0``
     - 22,400 (4,480)
     - 1,024
     - 0.1623
     - 0.736
     - 0.125
     - 0.007
     - 0.132
     - 0.133
   * - ``tmpl_a_1``, ``tmpl_b_1``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.007
     - 0.007
   * - all twelve
     - 206,592 (39,680)
     - 133,120
     - 
     - 14.93
     - 2.05
     - 0.29
     - 2.34
     - 2.36

The mode 1 templates are never read in this workload. The two columns after
the own count are the timer's view, computed from sign-off's pin activity
with every ``when`` group weighed by the product of its pins' duties as if
they were independent. For a bin SRAM that is p² x 48.27 pJ for the read with
p = 0.1402, q² x 58.92 pJ for the write with q = 0.1135, and small terms for
combinations that cannot occur, such as REN high with MEN low. It matches
sign-off's internal power of every macro to 0.001 mW, so design review P2
holds: sign-off's macro rows are p² x E, because ``A_MEN`` and ``A_REN`` (and
``B_MEN`` and ``B_WEN``) are one net. The twelve macros take about 14.9 mW at
Liberty energy against 2.36 mW in the figure. With the own count in place of
the clock pin's part, the core takes about 50.9 mW rather than 38.02 mW.
That figure is an estimate: it counts every access at the typical Liberty
energy and leaves the rest of the macro power as sign-off has it.

IR drop and supply currents
---------------------------

The own count adds 12.87 mW, which is 10.73 mA at 1.2 V on the core rail
(31.69 mA in ``release-3.0``, so about 42.4 mA). In sign-off's static analysis,
with ideal supplies at the pads, the drop is linear in the load currents with
non-negative weights. Since no load's current grows
by more than the factor of a bin SRAM, 6.61 (1.716 against 0.260 mW), no
node's drop grows by more, and no pad's current grows by more than that
factor or than the whole extra current. Both bounds hold whatever the grid
does with the SRAMs' current.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22

   * - figure
     - ``release-3.0``
     - bound with the own count
   * - worst static drop, ``VSS``
     - 2.72 mV (0.23%)
     - 18.0 mV (1.50%), limit 3%
   * - worst static drop, ``VDD``
     - 2.09 mV (0.17%)
     - 13.8 mV (1.15%)
   * - pad current, pin 16 (``VSS``, west)
     - 9.32 mA
     - 20.05 mA
   * - pad current, pin 61 (``VSS``, north)
     - 8.79 mA
     - 19.52 mA
   * - pad current, pin 76 (``VDD``, north)
     - 8.18 mA
     - 18.91 mA
   * - pad current, pin 6 (``VDD``, west)
     - 7.11 mA
     - 17.84 mA
   * - other eight core supply pads
     - 3.10 to 4.97 mA
     - 13.83 to 15.70 mA
   * - pad connections, worst of the LEF limit (TopMetal1, TopVia2, TopMetal2)
     - 2.0%
     - 7.3%
   * - Metal4, Metal5 and their vias, worst of the LEF limit
     - 2.5%
     - 16.5%

Neither ``scripts/current_density.py`` nor the integration note gives a
current limit for the supply pad cells themselves, so the pads are held
only to the technology LEF's limits on their connections. On Metal1 to
Metal3 the factor bound is too loose to conclude anything: it takes
``VSS`` Metal1 from 22.4% to 148% of the limit, although the cells' rails
carry little of the SRAMs' current. That needs the static analysis run again
with the macros' own power.

Planned changes of release 3.1
------------------------------

Each estimate is in mW of sign-off's core power on the same workload. The
clock part is the clock pins of a unit's free-running registers and the
buffers that clock that unit alone, times the unit's idle share. The data
and logic part is the rest of those registers' power and the unit's logic
driven by its own registers, times the idle share. It is an upper bound,
since it takes the activity as spread evenly over the run. For the bin reads
the repeated reads go at sign-off's p² weighting and at Liberty energy, and
the read registers are taken as clocked only in the cycle after a read.

.. list-table::
   :header-rows: 1
   :widths: 26 10 11 13 13 13 14

   * - change
     - idle share
     - clock (mW)
     - data and logic, at most (mW)
     - SRAM in sign-off's figure (mW)
     - SRAM at Liberty energy (mW)
     - in sign-off's figure (mW)
   * - activity gates, LMS update
     - 87.6%
     - 3.98
     - 1.53
     - 
     - 
     - 3.98 to 5.51
   * - activity gates, averager
     - 67.4%
     - 1.68
     - 0.25
     - 
     - 
     - 1.68 to 1.93
   * - activity gates, canceller
     - 37.9%
     - 1.60
     - 0.54
     - 
     - 
     - 1.60 to 2.14
   * - bin read once per step
     - 
     - 1.08
     - 
     - 0.33
     - 1.28
     - 1.40
   * - operand isolation
     - 
     - 
     - 1.31
     - 
     - 
     - 0 to 1.31

Together they take 8.7 to 12.3 mW off sign-off's core figure, against the
7.6 mW that the goal of 30.4 mW needs. The LMS update is the largest because
its pipeline clocks on every word and has work in only one word of eight.
The clock pins are most of every lane unit's power, so the gates' clock part
is the firm one. If the tree below each new gate stops as the specification
plans, a unit could save up to its whole tree share times its idle share,
another 1.0 mW for the LMS update, 0.7 mW for the averager and 0.6 mW for
the canceller. The estimates leave out the new gates' own power and their
enable logic. The bin read change saves more in the chip than in the figure
(2.36 mW at Liberty energy), and most of its figure comes from gating the
read registers, not from the reads.

Two units outside the plan stand out. The spare cells' 44 flip-flops draw
1.1 mW of the clock trees (0.93 mW of ``core_clk``'s) and 0.2 mW at their own
clock pins. The host link's registers take 2.1 mW at their clock pins, 1.76
mW of it in the 612 that run on ``core_clk``.

Checks
------

``power_breakdown.py`` fails when an instance of the run belongs to no unit,
or when the units' sum or any kind differs from sign-off's figure by more
than 0.5%. Before antenna diodes went with their net, the script stopped on
``FAIL 19 instances belong to no unit, for example ANTENNA_1, ...``. A copy
of the run with one extra row in the instance table stopped with ``FAIL 1
instances belong to no unit, for example eco_nand_1``, and a copy whose
clock figure was raised by 1% with ``FAIL clock adds up to 11.622 mW against
clock_power_mw 11.739 (more than 0.5%)``. The netlist ``layout/final.v`` of
the sign-off run gives every unit within 0.03 mW of the DEF.

``sram_energy.py`` stops, rather than print zero, on a trace whose ports
never raise MEN (``FAIL u_core.bins_a0_0.u_macro.A_MEN: MEN high in 0.0000
of the traced cycles, and in 0.1402 of sign-off's run``), on a log with no
monitor line, and on a Liberty view without the read group of ``A_CLK``
(``FAIL RM_IHPSG13_2P_1024x32_c2_bm_bist A_CLK: 0 energy groups for MEN,
WEN, REN = (1, 0, 1)``). It also stops when the integration note's supplies
part is not of the run: release 3.0's commit holds the note of
``signoff-p5`` (``FAIL ... the supplies part is not of this run (50.55 mW
against 51.48 mW)``), so the note is taken from the commit that wrote it
from ``release-3.0``.

``workload_phases.py`` stops on a case it cannot follow, such as a readout
requested before the run's N records (a copy of the case with N = 64).

Runs
----

Release 3.0's sources were written by ``git archive 91acc42`` into the
build folder (``src-3.0``), and both targets ran there:

.. code-block:: sh

   make sram_energy POWER_OUT=$OUT POWER_SOURCE=$OUT/src-3.0 \
     POWER_RUN=build/release-3.0-build/signoff/tarawa_abc_125 \
     POWER_RUN_NAME=release-3.0 POWER_COUNT_NAME=sram-count-3.0
   make power_breakdown POWER_OUT=$OUT POWER_SOURCE=$OUT/src-3.0 \
     POWER_RUN=build/release-3.0-build/signoff/tarawa_abc_125 \
     POWER_NETLIST=build/release-3.0-build/flow/final/tarawa_abc.def \
     POWER_RUN_NAME=release-3.0

The simulator took 11 s, the SRAM script 3 s and the breakdown 14 s. The
target runs the simulator with the SRAM models' timing checks off, because
their hold checks fire on the zero-delay RTL. With them on, release 3.0's run
still passes and gives the same counts, beside 1,470 hold warnings from the
template macros' models.

Not done
--------

- The macro power is an estimate. The count prices the clock pin alone,
  and takes the address, data and mask pins and the leakage as sign-off
  has them (0.29 mW for all twelve).
- The phases come from the case file with the sequencer's rules as the
  script states them, and the averager's readout time assumes three core
  cycles a bin read. Neither was checked against the RTL's own state.
- The estimates take sign-off's activity as even over the run. No time
  resolved activity was measured, so the data and logic parts are bounds.
- Static IR and current density were not run again with the own SRAM power.
  The bounds hold for the worst drop and the pad currents, but not usefully
  for Metal1 to Metal3.
- Release 3.1 has no sign-off run yet. Both targets take its run and tree
  when it has one.
