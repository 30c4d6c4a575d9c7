Tap hold proofs
===============

Release 1.1 holds the taps by clearing a blank record's update flag where
the flag enters its pipeline, and each record copies ``hold_taps`` into
``record_hold`` when it starts (tarawa-abc specification, Release 1.1: tap
hold). We prove two facts about the patched RTL with SBY. The first is that
the weights are the same as with the placement that the design review
rejected, the hold at the LMS update's enable, because the updates that the
two placements treat differently are all zero (design review, E1). The second
is that a HOLD leaving the command FIFO in the cycle in which a record starts
applies from the next record, and one that left earlier applies to it (design
review, E5).

The proofs read the copy that ``make hold_src`` patches, and release 1.0's
clock gate model (``formal/cells.v``). The kit's tie and mux cells of the
readout pins are modelled after their Liberty functions in
``readout_cells.v``.

Placement of the hold
---------------------

``update_proof.sv`` builds lanes 0 and 1 twice from the same inputs, once as
designed and once with a record sequencer that ``variants/hold_at_enable.sed``
turns into the other placement (release 1.0's flags, and ``update`` gated with
``record_hold`` in C4). One pair of cancellers carries the template into both
pairs of LMS updates. Pushes, bubbles, the settings, ``hold_taps``, the
template read data, the errors, later resets and the clock are all free. The
errors can be free because the error in C4 depends only on earlier weights,
so the two copies see the same errors for as long as their weights agree. The
lanes of channel B are the same modules on their own template data.

The two placements part only for the last five words of a record (2,043 to
2,047), whose flags are still in the pipeline when the next record starts.
Stage T takes a template sample only while ``template_valid`` is high, which
is for words 0 to 511. Lane 0's taps for word k are t[2k] and t[2k-1] and lane
1's are t[2k+1] and t[2k], so from word 513 on all taps in C4 are zero,
whatever the memory returns. With zero Booth digits the update gives
(w * 2^mu + 2^(mu-1)) >> mu = w, so applying or dropping it leaves the weights
as they were.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - task
     - statement
     - engine
     - result
   * - ``flags``
     - where the two update flags in C4 differ, the Booth digits of both
       lanes are zero, together with the facts that make this inductive
     - smtbmc yices, k-induction, depth 1
     - proven, 2 s
   * - ``weights``
     - the weights of both lanes are equal at every step
     - smtbmc yices, k-induction, depth 1
     - proven, 120 s

The inductive facts are that both sequencers and both pairs of LMS pipelines
hold the same values, that each word index down the pipeline is 0 or one
above the next, that the template is zero from word 512 in T and from word
513 further on, and that a word whose flags differ belongs to the record
before the one running, so that its index plus its position is at least
2,048. Each holds one step after the others hold, so depth 1 completes the
proofs. The ``weights`` task lets the variant's LMS updates read their taps,
Booth digits and mu from the designed ones, which ``flags`` proves equal.
Without that, the same proof took 14 minutes at depth 4, and ABC's PDR with
the connection had not finished after 30 minutes.

HOLD in a record's start cycle
------------------------------

``setting_proof.sv`` takes the whole host link and the record sequencer,
wired as in the core, with ``host_clk`` and ``core_clk`` free and unrelated
and the command pins free. The harness keeps ``setting``, the value of
``hold_taps`` set by the HOLD packets that left the FIFO in earlier cycles,
and copies it into ``record_setting`` when a record starts. It asserts that
``record_hold`` equals ``record_setting``, that every word enters the update
pipeline with ``in_record & record_blank & ~record_setting``, and that
``cfg_hold_taps`` equals ``setting``. This is proven by k-induction at depth
1 in under 1 s. The cover task reaches a record start with a HOLD of a new
value in the same cycle at step 16, through the packet ``6 1 7`` on
``cmd_data``, and a record that takes a value set before it started at step
18.

Controls
--------

``make hold_proof_controls`` runs the harnesses on variants that must fail,
and passes only if each ends in a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - control
     - change
     - counterexample
   * - ``control_short_record``
     - records of 16 words (``variants/short_record.sed``), so that their last
       five words carry template samples, weights statement with every input
       free
     - step 60, 56 s
   * - ``control_template_past_512``
     - the template read for all 2,048 words
       (``variants/template_past_512.sed``), weights statement under the fixed
       inputs of ``update_schedule.sv``
     - step 4,103, 329 s
   * - ``control_next_value``
     - the sequencer takes the value that ``cfg_hold_taps`` is about to load
     - step 18, 1 s
   * - ``control_late_value``
     - the sequencer takes ``cfg_hold_taps`` one core cycle late
     - step 20, 1 s

The schedule of ``control_template_past_512`` runs blank records back to back
with ``hold_taps`` 0 for the first and 1 for the second, every template sample
and error at 1.0 and mu at 15. At word 1 of the second record the designed
weights of lane 0 are 4,086 and 4,088, and the variant's are 4,084 and 4,086,
because it dropped word 2,043's update. ABC finds this in 3 s, and the rest
of the time is the replay of the trace. With free inputs, yices and ABC's BMC
had not found it after 22 minutes, even when checking only the last steps.
Checked at every step, ``control_short_record`` was still at step 15 after
20 minutes, where the solver has to prove two chains of LMS updates equal, so
it checks step 60 alone.

Assumptions
-----------

- Each domain's reset is low over at least one rising edge of its own clock
  after power-up, as in release 1.0's proofs. After that edge the resets are
  free.
- ``scan_en`` is low, and in the setting harness ``test_mode`` too.
  ``scan_en`` opens the record registers' gate, so ``record_hold`` can change
  in the middle of a record. With ``scan_en`` free the ``flags`` statement
  fails at step 13. In the netlist, scan shift replaces every flip-flop's
  data, so no functional statement holds there.

Running
-------

``make hold_proofs`` runs ``flags``, ``weights``, the setting proof and its
covers, each in a folder of its own under ``HOLD_FORMAL_DIR``
(``build/hold-formal`` by default), and makes the patched copy first if it is
out of date. All eight runs take about 9 minutes on one thread. A proof passes
only on sby's exit 0, and a control only on exit 2. Each run first checks
that its sed scripts changed the sequencer.
