Release 4.0 RTL freeze
======================

Release 4.0's RTL is frozen at commit ``4a95039``. Later commits change the
model, the cases, the proofs, the comparison, the flow and the documents,
not ``rtl/``. The eight two-port 1024x32 bin macros become four single-port
1024x64 macros, one a lane (``bins_a0``, ``bins_a1``, ``bins_b0``,
``bins_b1``). Word j holds the lane's bins 2j and 2j+1. The lane reads it at
the step of bin 2j and writes the two sums in the cycle after the step that
follows bin 2j+1, and the port is decided every cycle, so a pending write
goes in the first cycle without a read (specification, Averager). The
readout reads each word once. ``busy`` now holds until the record's last
write, which moves the readout start and the run's completion by the cycles
that the interface lists (interface, Cycles that moved from release 3.1).

Cell count
----------

Synthesis of the frozen RTL (``synth-4.0``, in the RTL's build folder, with
``tools/synth.tcl`` at 4 threads) against the same synthesis of release
3.1's commit ``b515510`` (``synth-3.1``). The release run of 3.1 counted
39,270 cells, 34 fewer than ``synth-3.1``, with the tool's build of that day.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - ``synth-3.1``
     - ``synth-4.0``
     - change
   * - cells (pads and macros included)
     - 39,304
     - 39,465
     - +161
   * - bin macros
     - 8 two-port 1024x32
     - 4 single-port 1024x64
     - -4
   * - flip-flops
     - 4,520
     - 4,508
     - -12
   * - clock gates
     - 82
     - 78
     - -4
   * - cell area with macros (um2)
     - 4,145,273
     - 3,088,551
     - -1,056,722

What each change cost, by the registers that synthesis keeps under their RTL
names (the combinational cells carry no unit name in the flat netlist, so
their +161 is not split by unit):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - change
     - flip-flops
     - clock gates
     - note
   * - averagers (four lanes)
     - 496 to 484
     - 16 to 16
     - capture and bin registers go, the 64-bit write data, both errors and the port decision come in
   * - bin wrappers (``sram_bins``)
     - 264 to 260
     - 8 to 4
     - four 64-bit read registers and their gates instead of eight 32-bit ones
   * - core readout
     - 6 to 9
     - 0 to 0
     - lane and half of each bin, three stages
   * - sequencer
     - 353 to 354
     - 6 to 6
     - the pair that waits for the next step
   * - worst slack after synthesis (slow corner, sequencer counters)
     - -1.935 ns
     - -1.663 ns
     - both closed by the layout's repair, as in release 3.1

Checks on the frozen RTL
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - check
     - result
     - run
   * - locked bench, both grades, release 3.1's cases
     - 17 of 17, figures equal to release 3.1's (399.78 MS/s, readout 328.11 us)
     - ``bench-4.0a``
   * - locked bench, new cases (record gaps 0 to 3, bubbles, aimed requests)
     - 17 of 17; the twelve runs took 54 s and 59 s of simulator time on a loaded machine
     - ``bench-4.0b``
   * - deliberate faults
     - 18 of 18 fail the bench; all 19 patches apply without fuzz (one rebased for a changed comment)
     - ``faults-4.0``
   * - model tests
     - 144 passed (126 before), among them the planted collision
     - ``make model_test``
   * - comparison with release 3.1 at every pin
     - 12 of 12 runs pass at 8.0 and 9.708 ns; 6 controls fail, release 3.1 itself as the new side fails all six runs
     - ``compare-4.0`` (``make release_compare``, 3 min 56 s)
   * - averager port proof
     - proved by k-induction on smtbmc z3 (base 4, step 2) in about 1 s, by abc pdr in 103 s; 6 of 6 controls fail
     - ``make averager_port_proof``
   * - mutants and coverage
     - 26 of 30 and 19 of 20 caught; lines 99.68%, branches 98.94%; survivors 4, 6, 9, 24 and 94 proven pin-equal, controls fail
     - ``mc-4.0``; ``make mutant_proofs``
   * - gating proofs of release 3.1
     - pass when both sides come from git (b515510 against 91acc42); release 4.0's canceller and LMS files are release 3.1's
     - ``make gating_proofs``

The comparison finds the readout start moved by 1 to 3 cycles at record
ends with the ADC running (and by the stop's length, 7 to 40 cycles, with
``adc_clk`` stopped between the two steps), completions by 1 to 3 cycles and
readout ends by one ``host_clk`` cycle or none, as the interface states.

What went unchecked
-------------------

- The comparison never reads out bins that a reset left inside a record.
  The interface calls them undefined, and release 4.0 writes a pair later
  than release 3.1 wrote its bins, so they can differ.
- The ``sram_bins`` assertion never fired in the comparison or its controls,
  since the controls drop or move an access. It fails on a control that
  drives a read and a write together (``malformed``, in the RTL's build
  folder), and the port proof shows the RTL never does so.
- The port proof assumes the activity flag that the sequencer's ``busy``
  gives, and repeats the sequencer's read-flag equations. It leaves out the
  readout's data path, scan and test mode.
- Mutant 4 is pin-equal only with ``scan_en`` low.
