RTL for the 125 MHz core clock
==============================

Release 3.0 closes the chip with ``core_clk`` at 8.0 ns. We first ran release
2.1's RTL unchanged through synthesis and the whole layout at 8.0 ns, to see
which paths the faster clock breaks, and then changed the RTL in two steps:
the LMS update (design review, H3) and the SRAM read registers (H4). Every
run below uses the functional constraints at 8.0 ns (commit ``6f0ad6c`` on).

Runs
----

``r3-synth0`` and ``r3-flow0``
  Release 2.1's RTL (``4132f66``), synthesized and laid out at 8.0 ns with
  release 2.0's flow and outline. The whole layout reached GDS.

``r3-synth1`` and ``r3-flow1``
  The LMS update in the exact form of the specification (Loop arithmetic):
  C3 shifts the error left by 15 - mu into a register per tap, and C4 adds
  the weight at scale 2^15, the Booth rows of that register and a fixed
  rounding bit, with no variable shift. C2 became one carry network. Commit
  ``3e65681``, synthesis and placement.

``r3-synth2`` and ``r3-flow2``
  Every SRAM output into a register at the macro pins (``read_data_q``), with
  the reads set up a cycle earlier from the capture FIFO's next word, so that
  nothing after the register moved. Commit ``aa73138``, synthesis and
  placement.

Release 2.1's RTL at 8.0 ns
---------------------------

Synthesis estimated the clock missed by 0.69 ns, on the bin read into the
averager (``bins_b1_1`` to lane 3's ``bin_value``). Its own path report put
the header counters first, as ripple chains of 30 gates (-2.73 ns), because
that report times the netlist before any repair. Placement repaired the
counters (+0.22 ns), and left the SRAM reads worst under ideal clocks::

  u_core.gen_lane[1].u_averager.bin_value[30]$_DFFE_PN0P_/D   7.36    8.15   -0.79 (VIOLATED)
  u_core.gen_lane[2].u_canceller.own_current   -0.46
  u_core.gen_lane[3].u_canceller.products      -0.15
  u_core.gen_lane[1].u_lms.weights              0.24

After the tree, routing and the repair rounds (``r3-flow0``), functional setup
was -0.260 ns, TNS -6.62 ns, all on the bin reads, C1 and the averager's
add::

  slow max -0.2602 u_core.gen_lane[3].u_averager.bin_value[30]  u_core.bins_b1_0.u_macro/A_DOUT[30]
  slow max -0.1332 u_core.gen_lane[3].u_canceller.products[32]  u_core.gen_lane[3].u_lms.weights[1]
  slow max -0.0936 u_core.gen_lane[1].u_averager.bins_write_data[30]  u_core.gen_lane[1].u_canceller.error[0]
  slow max -0.0100 u_core.gen_lane[2].u_lms.weights[3]  u_core.gen_lane[2].u_lms.tap_step_c4[1]

The step size path into the weights (C4 from mu) was the one that release
2.0 had lost most on, and it came out only just short here. The layout held
645,415 um2 of cells at 52.19% of release 2.0's core, core_clk insertion at the
tree stage was 3.392 ns and its skew 0.457 ns.

LMS update
----------

The exact form removes both variable shifts from C4 (the weight left by mu
and the sum right by mu), and the saturation test reads fixed bits. The
error is shifted in C3, where the error and the baseline paths had time, and
each tap takes its own register, so no net fans the error out to both taps'
rows. Its rows are wider (the error is 31 bits) and the add is 47 bits.

Synthesis, by the data arrival of the worst path of each group in its own
timing (ideal clocks, wires by fan-out, before repair):

.. list-table::
   :header-rows: 1

   * - path
     - release 2.1 (ns)
     - exact form (ns)
     - and C2 in one carry network (ns)
   * - C4 from e
     - 9.16
     - 9.18
     - 9.11
   * - C4 from mu
     - 9.32
     - 8.07
     - 8.02
   * - C4 from t (Booth digits)
     - 9.18
     - 9.29
     - 9.33
   * - C4 from w
     - 8.80
     - 8.21
     - 8.17
   * - C3 into the error register
     - 5.14
     - 4.28
     - 4.11
   * - C3 into the scaled error (with the shift)
     - 
     - 5.57
     - 5.15
   * - C3 baseline loop
     - 9.63
     - 9.18
     - 8.84
   * - C2
     - 9.52
     - 9.32
     - 8.76
   * - C1
     - 9.38
     - 9.33
     - 9.49
   * - cells, area (um2)
     - 38,383, 4,102,773
     - 42,608, 4,157,267
     - 42,975, 4,161,421

The exact form took 1.25 ns off the mu path and cost 4,225 cells, 236
registers and 54,494 um2 in synthesis. The worst C4 path did not move in
synthesis, whose own timing builds the 47-bit sum as a small, slow adder.
Four other C4 forms (a plain product, a hand-written carry-save tree with a
prefix adder, Booth digits copied per half row, the clamp written as
comparisons) all came out at 9.13 to 9.41 ns and were not kept.

Placement repair builds these sums again, so we judged the change at
placement. Worst arrival and slack into each stage under ideal clocks, from
``make stage_delays`` on the placed layouts (``scripts/stage_delays.tcl``):

.. list-table::
   :header-rows: 1

   * - stage
     - ``r3-flow0`` (ns)
     - ``r3-flow1`` (ns)
     - ``r3-flow2`` (ns)
   * - 2P read into its first register
     - 7.80 into ``bin_value`` (see above)
     - 
     - 7.81, -0.449 into ``read_data_q``
   * - 1P read into its first register
     - 7.80, -0.464 into ``own_current``
     - 7.52, -0.192
     - 6.76, +0.600 into ``read_data_q``
   * - C1
     - 7.51, -0.151
     - 7.26, +0.067
     - 7.27, +0.064
   * - C2
     - 7.06, +0.278
     - 6.92, +0.453
     - 6.94, +0.420
   * - C3 error
     - 5.98, +1.354
     - 6.01, +1.313
     - 5.43, +1.891
   * - C3 scaled error
     - 
     - 6.06, +1.239
     - 6.59, +0.728
   * - C3 baseline loop
     - 6.95, +0.376
     - 6.75, +0.584
     - 6.90, +0.444
   * - C4 from e
     - 
     - 6.95, +0.380
     - 7.19, +0.161
   * - C4 from mu
     - 
     - 6.58, +0.749
     - 6.81, +0.534
   * - C4 from t
     - 7.02, +0.297
     - 6.97, +0.365
     - 7.38, -0.032
   * - C4 from w
     - 7.04, +0.270
     - 6.72, +0.609
     - 6.66, +0.690
   * - averager add
     - 6.80, +0.533
     - 6.81, +0.531
     - 6.65, +0.724
   * - header counters
     - 7.14, +0.221
     - 6.24, +1.084
     - 6.06, +1.297
   * - placed cell area (um2), utilization at 2,430 um
     - 615,042, 51.68%
     - 676,265, 52.7%
     - 696,771, 53.1%

In ``r3-flow0`` the C4 paths start at ``error`` and ``tap_step_c4``, which the
script does not name, and the weights' worst slack was +0.24 ns. The exact
form gained 0.1 to 0.3 ns at placement, and 61,000 um2 of cells. The rise of
C4 from t in ``r3-flow2`` came with the SRAM change, which left the LMS
update untouched; placement and repair land such paths within about 0.4 ns
of each other from one netlist to the next.

The exactness of the new form was first checked by a simulation:
``make lms_compare`` runs release 2.0's LMS update behind an error register
against the new one, cycle by cycle, with random steps, updates, scan enable
and resets, every mu, mu changing at any step, and the extreme values of e
and t. Three seeds of 4 million cycles (10.8 million steps) matched, with the
weights at the high and the low clamp about 600,000 times each per seed and
more than 220,000 weight changes at every mu. ``make lms_compare_control``
moves the rounding bit to 2^13 and reports a mismatch at cycle 103. The
formal equivalence (``formal/lms_equivalence.sby``) found no answer in
20 minutes on z3 induction or on abc pdr with aigsmt z3, and its bounded
check passed steps 0 to 8 before the time limit; its control (the rounding
bit at 2^13) gave a counterexample in 119 s. The adaptation case, which runs
records back to back at different step sizes, passes bit for bit.

LMS update proof
----------------

The exactness is now proved (``make lms_proofs``; formal README, LMS update
proofs). The single problem stays undecided, so we split it where the two
forms meet. For each mu, with every register of both copies cut free and
holding what the pipeline keeps there, three combinational problems show
that each Booth row of the new form is release 2.0's row shifted left by
15 - mu plus a fixed offset (rows), that with the rows cut the 47-bit sum is
release 2.0's sum times 2^(15 - mu) and loses no bit (sum), and that with the
sums cut the new weights agree (clamp). A k-induction of depth 2 over the
pipeline and the weight banks then proves the weights equal in every cycle,
with every input free and mu changing at any step. It cuts the new weights of
both copies and ties them only where the step problems have proved them
equal (registers). Both taps are in every problem, and each of the four
lanes instantiates the same module with ``TAPS`` 2.

.. list-table::
   :header-rows: 1

   * - problem
     - count
     - engine
     - time each (s)
   * - rows
     - 16
     - smtbmc z3
     - 5 to 12
   * - sum
     - 16
     - smtbmc yices
     - 2 to 25
   * - clamp
     - 16
     - smtbmc yices
     - 1 at most
   * - registers
     - 1
     - smtbmc yices, k-induction
     - 1
   * - ``make -j4 lms_proofs``
     - 49
     - 
     - 85 wall

::

  lms_registers:         SBY  2:32:10 [run] summary: successful proof by k-induction.
  lms_step/sum_0:        SBY  2:31:38 [run] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:25 (25)
  lms_control/registers: SBY  2:32:25 [run] summary:   failed assertion lms_compare._witness_.check_1049 at lms_compare.sv:73.13-73.51 step 3

The first form of the sum relation kept only the low bits of release 2.0's
sum at mu 0 and 1, and the clamp part then failed at mu 0 on a sum outside
the range that the data can reach. The sum part now also proves that no bit
is lost. This was a gap in the harness, not a fault of the design.

Each part has controls that must end in a counterexample
(``make -j4 lms_proof_controls``, 50 runs in 14 s). The scaled error zero
extended into the rows fails rows at every mu, the sign-extension constant
2^16 high fails sum at every mu, a clamp on bits 46 to 33 fails clamp at every
mu, and the rounding bit at 2^13 fails sum at mu 1, each in at most 1 s. A
weight bank that loads without the update flag fails the registers harness as
a bounded check at step 3. In a separate run the rounding bit at 2^13 failed
sum at mu 1 to 15 and passed at mu 0, where it is never set.

``make lms_compare`` now starts with a directed phase: every mu, e and t at
-32768, -32767, -1, 0, 1 and 32767, and each weight brought to -131072,
-131071, -1, 0, 1, 131070 or 131071 before one update, 4,032 cases on both
taps in 66,240 cycles. Each result is also checked against
``sat(w + ((e*t + R) >> mu))``, and the run fails unless every mu reached
each extreme of e, t and w and both clamps (72 to 84 cases at each extreme,
32 to 98 high clamps and 28 to 84 low clamps per mu).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - now
   * - LMS update equal to release 2.0's
     - simulation only, one-problem proof undecided in 20 minutes
     - proved in 49 problems, 85 s on four jobs
   * - ``make lms_compare`` (three seeds)
     - 10.8 million random steps
     - 4,032 directed cases per seed, then 10.8 million random steps, 15 s
   * - rounding bit at 2^13
     - mismatch at random cycle 103, counterexample in 119 s (bounded)
     - mismatch at directed cycle 4,962 (mu 1), counterexample in 1 s at most

What is not proved: the proof relates the new form to release 2.0's RTL, not
to the rule itself, which only the directed phase checks. It rests on the
same reset assumption and clock gate model as the mutant proofs. The
one-problem ``make lms_equivalence`` was not run again.

SRAM read registers
-------------------

Each wrapper now holds ``read_data_q``, which takes the macro's output every
cycle with no logic in front. To keep everything after it where it was, each
read is set up one cycle earlier. The template address comes from the
capture FIFO's next word, which the FIFO already holds for its output
register, and the bins' port A registers load in the cycle before their step.
The sequencer keeps its next two word indexes and the last-word flags in
registers (16 flip-flops), so no increment or compare sits between a step and
the template address.

In synthesis the template read became 6.717 ns into ``read_data_q`` (+0.767)
from 7.567 ns into ``own_current`` (-0.084), and the bin read 7.790 ns
(-0.306, before the 0.98 ns lead that the tree gives the macro clock) from
8.238 ns into ``bin_value`` (-0.785). Synthesis estimated the clock missed by
0.23 ns, down from 0.61 ns, on the reset input's path into a falling-edge
register of the host link, which the flow times with the propagated tree. The
change added 404 registers and 15,204 um2 in synthesis.

Each step passed the bench with release 2.1's cases at 9.708 ns. At 8.0 ns
those cases failed ``hold`` and ``push_error`` on release 2.1's unchanged RTL
with the same lines as on the new RTL, which is the twin spacing of the
design review's H2, fixed in the case generator since. On the merged RTL with
the new cases, sign-off's bench passed all twelve runs (``so3-bench-m2``,
17 of 17 items, 24 s). The same-address assertion of the bin wrapper never
fired.

What was not run
----------------

The C4 forms other than the exact one were judged in synthesis only. The
header counters miss by about 1 ns in synthesis's own timing and pass from
placement on; two carry-select rewrites made no difference there and were not
kept.
