Release 1.1: tap hold
=====================

Release 1.1 adds the HOLD packet and the ``hold_taps`` setting (tarawa-abc
interface, Release 1.1: tap hold). Its sources are patches on release 1.0's,
which ``make hold_src`` applies in name order to a copy in ``build/hold/src``.

Verification
------------

The reference model, the case generator and the testbench of release 1.0 are
patched like the RTL, so release 1.1 is judged by the same bench against the
same kind of model.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - patch
     - change
   * - ``model.patch``
     - HOLD (opcode ``0x6``, three nibbles, payload bit 0) writes ``hold_taps``,
       which resets to 0 and is copied into each record at its start with the
       other settings. A blank record that started with ``hold_taps = 0``
       queues its samples' weight updates and any other record queues none.
       A queued update lands four words later, whichever record is in
       progress by then. Unit tests in ``model/tests/test_hold.py``.
   * - ``cases.patch``
     - ``hold_packet``, twin packets in the time line (below, tested in
       ``model/tests/test_hold_timeline.py``) and the ``hold`` case
   * - ``tb.patch``
     - the testbench reads its cases from ``build/hold/src/tests/cases`` and
       takes up to 16,384 packets a case

``make hold_cases`` runs the patched generator into
``build/hold/src/tests/cases`` and fails unless every release 1.0 case comes
out exactly as committed in ``tests/cases``; ``make hold_src`` runs it. ``make
hold_model_test`` runs the model's tests in the copy.

Runs
~~~~

The level has the eleven runs of release 1.0, unchanged, and one more. Times
are Verilator wall times of one sign-off bench run on the patched RTL, where
all twelve pass and take 19.9 s together. A second run on a busier machine
took 19.8 s, with 5.6 s for ``hold``.

.. list-table::
   :header-rows: 1
   :widths: 30 60 10

   * - run
     - covers
     - time (s)
   * - ``workload``
     - as in release 1.0 (testbench cases, Runs)
     - 1.0
   * - ``adaptation``
     - as in release 1.0
     - 1.9
   * - ``templates``
     - as in release 1.0
     - 1.8
   * - ``first_record``
     - as in release 1.0
     - 0.9
   * - ``header_counts``
     - as in release 1.0
     - 1.8
   * - ``tap_update``
     - as in release 1.0
     - 1.7
   * - ``readout_race``
     - as in release 1.0
     - 3.0
   * - ``resets``
     - as in release 1.0
     - 1.5
   * - ``malformed``
     - as in release 1.0; its four-nibble frame with opcode 6 is now a HOLD of the wrong length, still dropped
     - 0.6
   * - ``test_mode``
     - as in release 1.0
     - 1.1
   * - ``first_record`` from a random start
     - as in release 1.0
     - 0.6
   * - ``hold``
     - everything that release 1.1 changes, below
     - 4.0

The ``hold`` run simulates 5.3 ms:

- Four blank records train the taps, and a HOLD sent into the last one holds
  them from the record after it. A run of four normal records follows, with
  five leaky blank records (another ringing, more noise and an offset)
  between and beside them. The quiet window is set, so the baseline keeps
  moving in the held records. The first readout is compared bit for bit.
- During that readout, a HOLD 0 is sent into a leaky record, which stays held,
  and ``host_error`` stays low. Three blank records on a third ringing then
  adapt.
- A run of five normal records has twelve blank records between them in
  groups, back to back with gaps of 0 to 3 words, adapting and held in turn.
  Each HOLD goes into the record before the one it is for, inside the
  template window, so a record that took it at once would differ. A HOLD
  with a bad check, one of two nibbles and one of four are dropped (header
  word 3 reads 3, ``host_error`` is checked high), and HOLDs with reserved bits
  set are taken with bit 0 alone. The second readout is compared bit for bit.
- Twelve parts then aim packets at record starts. Each begins with a reset
  that cuts a HOLD 1 frame (and, from the second part on, the previous
  part's readout), so ``hold_taps`` must be 0 again. Then channel A's
  template is loaded again (channel B stays at code 128 and needs none). A STEP is aimed at the start of blank record P1, with
  ``adc_clk`` stretched before P1 by 0 to 27.5 ns in 2.5 ns steps, and a
  HOLD 1 at the start of blank record P2 exactly 48.54 us later. A normal
  record R follows, and the header and first hundred channel A bins of its
  readout are compared before the next reset cuts it.

The record-start parts
~~~~~~~~~~~~~~~~~~~~~~

The interface gives the latency from the pins into the core only to a
window, so the model allows two outcomes in each part: both packets taken by
the records they were aimed at, or by the records after them. On the patched
RTL the parts at 17.5 ns and 22.5 to 27.5 ns gave the first outcome and the
others the second.

The HOLD is the STEP's twin. After 48.54 us, ``core_clk`` (9.708 ns),
``adc_clk`` and ``host_clk`` are all back at the same phases (5,000, 4,854
and 2,427 periods), and the HOLD's last nibble is placed exactly that much
after the STEP's, so the chip takes both at the same word of their records.
In every branch the generator lands the HOLD exactly 4,854 words after the
word where that branch landed the STEP, so a part whose HOLD is taken
differently from its STEP matches no outcome.

The parts show that a HOLD reaching the core near a record start is taken
whole by one record, never in the middle of one and never lost. They also
show that in the core cycle in which a record starts, HOLD is handled exactly
as STEP: with HOLD taken by the starting record (``hold_same_cycle``), four
of the twelve parts fail. What they can't show is the cycle itself. If STEP
and HOLD were both taken by a record starting in the same cycle, no pin would
tell, because only the latency would differ. The twin also rests on two
assumptions. The deframer must push every packet into the command FIFO with
the same latency from its last nibble, as one deframer and one FIFO for all
packets suggest (the RTL pushes when the frame ends). And the clocks must
have the bench's own periods: with another ``+period_ns`` the phases no
longer repeat after 48.54 us, and the parts can fail on a correct chip.

Mutants
~~~~~~~

Each patch in ``mutants/`` is a deliberate test bug on the patched sources.
The level's sign-off configuration lists every one that a pin can show as a
``[[fault]]``: sign-off's faults check plants it in a copy of the project and
requires one of the level's runs to fail on it (run ``faults-hold``: 10 of 10
caught, 188 s).

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - mutant
     - change
     - verdict
   * - ``hold_ignored``
     - the update flag is not gated by the record's hold
     - caught by ``hold``
   * - ``hold_never_set``
     - HOLD leaves ``hold_taps`` at 0
     - caught by ``hold``
   * - ``hold_length``
     - the deframer expects four nibbles for opcode 6
     - caught by ``malformed``, ``hold``
   * - ``hold_at_update_enable``
     - the hold is applied at the LMS update's enable, from the record in
       progress when the update is written
     - survives, listed
   * - ``hold_same_cycle``
     - a HOLD leaving the command FIFO in the cycle in which a record starts
       reaches that record
     - caught by ``hold``
   * - ``hold_live``
     - the update flag follows ``hold_taps`` as it is now, not as the record
       started
     - caught by ``hold``
   * - ``hold_reset_one``
     - ``hold_taps`` leaves reset at 1
     - caught by six runs
   * - ``hold_reset_lost``
     - ``rst_n`` does not clear ``hold_taps``
     - caught by ``hold``
   * - ``hold_reserved``
     - any payload bit sets ``hold_taps``
     - caught by ``hold``
   * - ``hold_check_ignored``
     - a HOLD's check nibble is not checked
     - caught by ``hold``
   * - ``hold_stops_baseline``
     - a held record also stops the baseline
     - caught by ``hold``

``hold_at_update_enable`` can't be seen at any pin, and
``mutants/unseen.txt`` gives the reason. The two rules differ only for
updates written after the next record has started, and those come from a
record's last few words. From word 513 on both template samples of every tap
are zero, so each of those updates is ``(e * 0 + R) >> mu = 0``. The model's
tests show the same: with the chip's 1,024-sample templates the two rules give
the same errors and readouts for back-to-back records held and adapting in
turn, and only with a template that is nonzero up to the last word of a
record do they give different weights.

The same arithmetic answers a sentence of the interface. The weights that
predict word ``s`` hold the updates of words ``s - 4`` and earlier, so the
updates of a record's last four words (2,044 to 2,047), not three, reach only
the next record. All four are zero.
