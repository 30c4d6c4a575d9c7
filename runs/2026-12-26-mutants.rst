Mutant and proof gaps
=====================

At the freeze the bench caught 28 of the 30 mutants drawn over all modules
and 18 of the 20 in control logic (``signoff-freeze``). Mutant 24 was caught
by one random-start run only, and 18, 30, 92 and 100 survived, with our
reasoning alone saying that they change no pin.

Mutants 18 and 30
-----------------

Both leave stage 2 of a ``host_clk`` synchronizer without its reset (the
write pointer of the readout FIFO, and ``u_ready_sync``). The interface
allows a reset with ``core_clk`` stopped, and then stage 2 keeps its old
value through the reset. The ``test_mode`` run now resets the chip with
``core_clk`` stopped once in a complete run (``host_ready`` must stay low
afterwards) and twice early in a readout, each followed by 16 records at the
reset value of N and a whole readout, whose header word 0 must read 16.
Mutant 18 gives 0 there. On the mutated netlists both failed from the
all-ones start and seeds 1 to 5, where the design passed. The run takes
0.68 s at RTL (0.23 s before), and 20 to 23 s a start on the final netlist.

Mutant 24
---------

The mutant inverts ``~rst_n`` in the enable of ``u_averaged_gate``, which
matters only while the core reset is low. The count register is cleared
asynchronously, and the simulator applies that clear on the falling edge of
the reset. Every reset that a bench can apply through the pins has that
edge in both the design and the mutant, so both clear: the ``resets`` run,
which resets after non-zero counts and checks the header, passed on the
mutant from random starts with seeds 1 to 6, and so did the new test-mode
resets with seeds 1 to 3. The mutant shows only when a random start already
holds the sequencer's reset low and the gate's inputs start at 0, which no
pin sequence can set: the ``first_record`` run from a random start caught it
with seeds 38, 48 and 77 of 1 to 80. The directed case that the plan asked
for could therefore not be written, and the seed-38 run stays in the list.
On the chip the clear acts on the reset's level, and the proof below shows
that the mutant then changes no pin.

Proofs of 24, 92 and 100
------------------------

``make mutant_proofs`` (outside CI, ``formal/``) runs the unmodified RTL and
a mutated copy side by side in SBY and asserts that they agree. The only
assumption is the interface's: at power-up the core reset is low across one
rising edge of ``core_clk`` (interface, Resets). The sequencer harness
compares every output pin and every register that the two copies share; the
LMS harness rebuilds lane 0's inputs as the core does, proves that the
copies hold equal taps and Booth digits and differ in ``mu`` only while those
digits are zero, and then proves the weights equal.

.. list-table::
   :header-rows: 1

   * - mutant
     - harness
     - engine
     - result
   * - 24
     - sequencer
     - smtbmc yices, k-induction
     - proven, 1 s
   * - 92
     - sequencer
     - smtbmc yices, k-induction
     - proven, 1 s
   * - 100
     - LMS, digits
     - smtbmc yices, k-induction
     - proven, 4 s
   * - 100
     - LMS, weights
     - abc pdr with aigsmt z3
     - proven, 86 s

Without sharing the digit registers between the copies, the weights task
was stopped unfinished after 8 to 20 minutes on yices, z3 and PDR. No sum in
these harnesses is 64 bits wide.

Seen to fail: ``make mutant_proof_controls`` runs the same harnesses on
changes that do reach a pin, and each gives a counterexample:

.. list-table::
   :header-rows: 1

   * - control
     - change
     - counterexample
   * - 24
     - ``averaged_event`` stuck at 0
     - step 5, 1 s
   * - 92
     - ``|dropped_events`` stuck at 0
     - step 5, 1 s
   * - 100, digits
     - ``tap_step_c4`` never loaded
     - step 13, 1 s
   * - 100, weights
     - rounding constant held at 0
     - step 21, 29 s

RTL equivalence of the products
-------------------------------

Sign-off's own RTL check proves most compare points and runs 20,000 random
cycles for the 396 of 14,738 that its solver leaves, all in the cancellers'
products, residuals and LMS weights. Two proofs cover those points in full:
``make equivalence`` proves the synthesized netlist equal to the RTL (exit 0
with a checked certificate, 24.5 s), and sign-off's ``equiv`` check proves
the final netlist equal to the synthesized one, with every register's next
state. ``make eqcheck_fault`` shows that the first proof sees inside a
product unit: with one gate swapped five gates before
``u_core.gen_lane[0].u_canceller.products[20]`` it ended NOT-EQUIVALENT at
``bins_a0_0`` ``B_DIN`` in 64 s (90 s on the placed netlist), and on the
unchanged netlist it exits 0, which the target counts as a failure. Sign-off's
RTL check itself still reports the 396 points on random cycles.

Correction: 396 is the figure of the freeze layout's netlist (run
``signoff-eq``). The release layout's netlist leaves 395 points to random
cycles, in ``signoff-n4`` and in the clean build ``release-1.0`` alike, with
identical lists of points (``points.txt``); a third run of the rtl check
alone on the same netlist gave 395 again. The four points that the freeze
netlist left and the release netlist proves are lane 0's residual bits 10, 13
and 14 and lane 2's bit 17; the release netlist leaves lane 1's bit 17 and
lane 3's bits 11 and 17 instead. On one netlist the count does not move: the
check's solver passes stop at fixed conflict limits and its random runs use a
fixed seed. Each pass also has a budget of minutes; only a pass that ran out
of it would leave more points, and then many at once.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - freeze (``signoff-freeze``)
     - now (``mutants-bench``; ``signoff-n4``)
   * - all modules
     - 28 of 30
     - 30 of 30
   * - control logic
     - 18 of 20
     - 18 of 20 (92 and 100 proven to change no pin)
   * - mutant 24
     - caught by the seed-38 start
     - caught by the seed-38 start, proven to change no pin

The extended ``test_mode`` case passed at gate level in ``signoff-n4``'s
gatesim check (22 of 22 items), from the synthesized and the final netlist.
