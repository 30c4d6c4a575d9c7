tarawa-abc specification
========================

tarawa-abc is a flat IHP SG13G2 chip in an 80-pad ring. It sits behind a
dual-channel 8-bit ADC on the detector of a time-of-flight mass spectrometer.
The ADC gives two samples per channel on each rising edge of ``adc_clk``
(100 MHz). The chip moves them into ``core_clk`` (125 MHz, or 103 MHz in the
standard grade) through a capture FIFO, removes the pulser's ringing and the
baseline from every sample, and adds the corrected samples into 32-bit bins,
over up to 65,536 pushes. A host on ``host_clk`` (50 MHz) configures the chip
over a 4-bit framed command input and reads the spectra over an 8-bit DDR bus.

What is seen at the pins, the packets, the run states and the resets are in
the interface document (tarawa-abc interface). This document explains how the
chip is built: its units, pipelines, clocks, memories, floorplan, power grid
and test structures, with the sizes and margins derived.

This document describes release 4.0, which the checkout builds. It is signed
off flat at level ``tarawa_abc_1p``, with ``core_clk`` at 8.0 ns. At about
30,000 cells a layout takes minutes, so we keep it flat and get the regularity
of a partition from the floorplan's strips instead. The tap hold and the push
error (the ``hold_taps`` and ``push_error`` settings of the HOLD packet) are
ordinary logic of this design. Release 1.1 added the tap hold on release 1.0's
layout and release 2.1 added the push error on release 2.0's. Release 3.1 is
release 3.0 with clock gates that stop each lane unit while it has no work, at
the same pins, function and outline (Activity clock gates).

Release 4.0 is release 3.1 with four single-port bin memories in place of
eight two-port ones, on a die about a quarter smaller. Release 3.1 stays in
production and builds from its own commit, as do releases 1.0 to 3.0. It
differs from this release only in the bin memories and what follows from them
(Memories, Averager, Floorplan). Its pins and function are this release's,
apart from a readout start, a readout end or a rise of ``host_ready`` that
moves by a few core cycles (longer when ``adc_clk`` stops at a record's
end), as the interface document lists (tarawa-abc interface, Cycles that
moved from release 3.1).

Data flow
---------

A record is 4,096 samples per channel. Sample ``n = 2k + l`` arrives in record
word ``k`` (0 to 2,047) on lane ``l`` (0 or 1). With two channels there are
four lanes (A0, A1, B0, B1), and each has its own canceller, LMS update and
averager lane.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - unit
     - module
     - clock
     - job
   * - capture FIFO
     - ``capture_fifo``
     - adc_clk, core_clk
     - port registers, 8-entry Gray-pointer FIFO of 35-bit words, next word shown a cycle ahead
   * - record sequencer
     - ``record_sequencer``
     - core_clk
     - record word counter with the next two word indexes, record settings and tap hold, template addresses a word ahead, run states, counts, error flag, quiet window, template holding register, lane activity flags
   * - canceller
     - ``canceller`` (x4)
     - core_clk
     - TAPS-tap FIR over the template, error and baseline
   * - LMS update
     - ``lms_update`` (x4)
     - core_clk
     - tap weights, updated on every sample of a blank record unless the record is held
   * - averager
     - ``averager_lane`` (x4)
     - core_clk
     - read, add and write of the bins, first-record overwrite, readout reads
   * - host link
     - ``host_link``
     - host_clk, core_clk
     - deframer, command FIFO, settings, readout engine, readout FIFO, DDR output, ready and error

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``sram_template``, ``sram_bins``, ``clock_gate``, ``clock_mux``, ``sync_bit``
and ``reset_sync``. The chip top ``tarawa_abc`` holds the 80 pad cells and
``tarawa_core``.

Word steps
~~~~~~~~~~

While ``adc_clk`` runs, the ADC gives a word on every edge, and the core is
faster than the ADC (by 25% at 125 MHz and 3% at 103 MHz), so the capture FIFO
runs nearly empty. It hands the core one word in 4 of every 5 cycles at 125 MHz
and in about 33 of every 34 at 103 MHz. The core datapath steps once for each
word: a cycle without a word (a bubble) holds every pipeline register. We step
on words rather than carry a valid bit through a free-running pipeline because
with a valid bit the LMS loop's delay, counted in samples, would depend on
where the bubbles fall, which depends on the phase between two asynchronous
clocks. Two runs over the same ADC data would then adapt to different weights,
and no model could predict the spectra bit for bit (finding R15 of the design
review).

The sequencer's word facts move on every word, inside a record or not, so a
record's last results leave the pipeline within eight words after its last
word. A stopped ``adc_clk`` leaves them in the pipeline until it runs again.
Each lane unit takes only the steps of the words that it works on, and holds
its registers on a gated clock for the rest (Activity clock gates). The
registers around the SRAMs are the exception. The read data registers at
the SRAMs load in the cycle after each read, the registers that set up the
reads load in the cycle before a step, and a bin memory's port registers load
a write in a cycle that may be a bubble (Template reads and writes, Averager).

Capture FIFO
~~~~~~~~~~~~

The port registers take ``adc_a``, ``adc_b``, ``adc_push``, ``adc_blank`` and
``adc_mode`` on every rising edge of ``adc_clk``. They are placed at their pads
(west, north and the south-west corner) and balanced by the ``adc_clk`` tree.
Two more registers hold the word, and the third edge after its capture writes
the 35-bit word ``{mode, blank, push, b, a}`` into an 8-entry FIFO of
flip-flops, but only once the core domain's reset-released flag has crossed
into ``adc_clk``. The core leaves reset on the second ``core_clk`` edge after
``rst_n`` rises, which is up to 19.4 ns later at 103 MHz and up to 16.0 ns at
125 MHz, and the flag needs up to four ``adc_clk`` edges to cross. The two
holding stages therefore let a push on the third ``adc_clk`` edge after reset
still start a record at either grade, while no word enters a FIFO whose reader
is in reset. The 103 MHz grade is the tighter case. The write pointer crosses
into ``core_clk`` in Gray code through two ``sync_bit`` stages, and the read
pointer back the same way.
The push flags travel inside the word, so they never cross on their own.

The FIFO's output register holds the word of the current step
(``word_valid`` and ``word``). Its inputs also leave the FIFO as
``next_valid`` and ``next_word``, which show in every cycle what the output
register will hold in the next one. ``next_valid`` is high in the cycle before
each step, because the core takes every word. The sequencer uses the push and
mode bits of ``next_word`` to start each template read a cycle early (Template
reads and writes). Like ``word``, ``next_word`` comes from an entry written at
least two synchronizer stages before the pointer shows it, and it is stable
when used. Its paths start in ``adc_clk`` and are held to the crossing bound
of 8.0 ns (Timing).

Record sequencer
~~~~~~~~~~~~~~~~

The sequencer counts record words. A word with ``push`` set starts a record
when none is in progress, and its ``blank`` and ``mode`` hold for the record.
Settings are copied into the record's own registers at its first word, on the
gated record clock, which opens when a record starts. ``record_hold`` takes
``cfg_hold_taps`` there, beside ``record_blank``, ``mu`` and ``kb``. A
HOLD that leaves the command FIFO in the core cycle in which a record starts
writes ``cfg_hold_taps`` at the same edge at which ``record_hold`` copies the
old value, so it applies from the next record, as every setting does. The
sequencer also keeps the averaging run state, the four 32-bit counts, the error
flag and the template holding register, and it decides at a record's first word
whether the record is averaged (interface: Averaging runs).

A push that arrives inside a record is ignored, because a record always has
2,048 words. It means that the pulser runs faster than one record per 2,048
``adc_clk`` cycles (20.48 us), so every spectrum loses extractions. Header word
2 counts it, but the host sees that only after a readout of 0.33 ms. With
``push_error`` set, such a push raises ``host_error`` at once, as a dropped
packet does (interface: Settings).

The error flag behind ``host_error`` is set by a dropped packet, readout
request or template word, and by an ignored push while ``cfg_push_error`` is
set. It clears when a readout starts:

.. code-block:: text

   error_flag <= (error_flag & ~readout_start) | dropped
                 | (ignored_event & cfg_push_error)

Every event is registered for one cycle before it is counted or reaches the
flag. ``push_error`` is not a record setting, so the sequencer uses
``cfg_push_error`` as it is and copies nothing at a record start. A HOLD that
leaves the command FIFO in cycle ``c`` writes ``cfg_push_error`` at the edge
that ends ``c``, which is also the edge that registers a push ignored in ``c``.
That push and every later one therefore follow the new value, and the flag
rises at the end of ``c + 1``. A push ignored in the cycle before
``readout_start`` or in its cycle sets the flag again after the clear, and is
counted in the next header. ``cfg_push_error`` is cleared by the core reset.

The word counter describes the word in the first pipeline position, the last
word taken from the capture FIFO. Beside its index the sequencer keeps the next
two indexes and the last-word flags in registers, all loaded in every cycle from
the counter's next state:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - register
     - bits
     - content
   * - ``in_record``
     - 1
     - the word in the first position belongs to a record
   * - ``word_index``
     - 11
     - its record word ``k``, 0 outside a record
   * - ``word_plus_one``
     - 11
     - ``k + 1``
   * - ``word_plus_two``
     - 11
     - ``k + 2``
   * - ``word_last``
     - 1
     - the word is record word 2,047
   * - ``word_before_last``
     - 1
     - ``k`` is 2,046

A step inside a record then takes ``word_plus_one`` and ``word_last`` as they
are, and the look-ahead index of the template reads is a choice among
``word_plus_one``, ``word_plus_two`` and 0. No increment and no compare with
2,047 lies between a step or ``next_valid`` and the template address
registers. That path starts at the capture FIFO and holds only muxes and a few
gates.

Canceller and LMS loop
~~~~~~~~~~~~~~~~~~~~~~

The arithmetic is given in the interface document (Canceller and averager).
The pipeline has a template stage and four loop stages:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - stage
     - work
     - registers at the end
   * - T
     - template word of the record's mode from ``read_data_q`` at the SRAM's pins, t[n-1] from the previous word
     - t[n], t[n-1]
   * - C1
     - products w_i x t[n-i], 18 x 16 bits
     - products
   * - C2
     - r = x - p in one carry network
     - r
   * - C3
     - e = sat(r - round(b)), b update in the quiet window, e x 2^(15 - mu) for each tap, Booth digits of t[n-i]
     - e, b, error_c4, rounding_c4, Booth digits
   * - C4
     - (w_i x 2^15 + error_c4 x t[n-i] + 2^14 [mu > 0]) >> 15, saturated to 18 bits, on blank records that are not held
     - w_i

The weight loop is w, C1, C2, C3, C4, w. The products for word ``s`` are taken
at the step at which the update of word ``s - 4`` lands, so the weights applied
to a sample hold the errors of all samples four or more words earlier. That is
the four-step limit of the requirements, so the loop keeps exactly four stages
and no stage may be added to it. Work may move between the four stages, and
whatever form they take must give exactly

.. code-block:: text

   w_i' = sat_18(w_i + ((e * t[n-i] + R) >> mu))

with ``mu`` and ``R`` from the settings of the sample's record. ``mu`` changes
between records while the weights carry over, so a weight can't be stored
pre-shifted by ``mu``. For example, ``w = 1,000`` stored as 16,000 at
``mu = 4`` would read back as 62 when the next blank record runs at
``mu = 8``. The adaptation case runs back-to-back records with different step
sizes, and its spectra must match the model bit for bit. The form that C2 to
C4 take is given under Loop arithmetic below, and their timing under Timing.
The baseline loop is a single register in C3.

Lane 0 takes ``t[n-1]`` from a register that holds lane 1's template sample of
the previous word. It loads on steps only, so FIFO bubbles can't shift it
(finding R4). It needs no clear of its own: the word before a record's first
word is either outside a record or word 2,047 of the previous one, and both
have ``t = 0``. Template reads cover words 0 to 511 of a record, and ``t`` is
zero after that. Stage T takes the template data from ``read_data_q``, the
register at the macro's data pins, through the mode mux and either straight
or, after a bubble, from its capture register (Template reads and writes).

The taps adapt on every sample of a blank record, and ``blank`` is driven by
the pulser controller, not by the host. When the ion gate leaks, a blank record
that is not clean teaches the taps part of the ion signal, and the canceller
then subtracts that part from every peak. The ``hold_taps`` setting lets the
host keep a trained set of taps through such an acquisition and resume later
without a reset, which would clear the weights and leave the templates
undefined (interface: Settings). The baseline already has its own switch (a
quiet window of length 0), so only the taps need one.

Each word carries an update flag through the five stages ``update_at`` to the
LMS update. The hold clears the flag where it enters that pipeline:

.. code-block:: text

   update_at[1] <= in_record & record_blank & ~record_hold

so every word carries its own record's decision, and ``lms_update``, the weight
loop and the weight registers' clock gates know nothing of the hold.

Gating the LMS update's enable at the end of the pipeline instead would take
the decision from the record in progress when each update is written, and so
would lose the updates of an adapting record's last words when a held record
follows it, and apply those of a held record followed by an adapting one. In
this chip those updates are all zero (with 1,024-sample templates, both taps
see ``t = 0`` from record word 513 on), so the two placements give the same
pins. We place the hold at the flag's source so that the rule does not depend
on the template length. A deliberate fault with the hold at the enable
survives every bench run for that reason, and is listed as one that no pin can
show (design review, E1).

Loop arithmetic
~~~~~~~~~~~~~~~

C2 forms the residual in a single carry network. Since
``-floor(a / 2^16) = floor((2^16 - 1 - a) / 2^16)`` and ``-P`` is the sum of
the inverted products plus ``TAPS``,

.. code-block:: text

   r = x - ((P + 2^15) >> 16)
     = (x * 2^16 + sum of ~p_i + TAPS + 2^15 - 1) >> 16       modulo 2^19

The products are sign extended to 35 bits and added with ``x * 2^16`` and the
constant, and ``r`` is bits 34 to 16 of the sum. ``r`` always fits in 19 bits,
so the result is exact. The prediction ``p`` is never formed on its own.

The update of a weight is split between C3 and C4 so that neither a variable
shift nor the step size is left in C4. In C3 each tap of the lane takes a
copy of the new error ``e`` shifted left by ``15 - mu`` (the inverse of ``mu``
in four bits), the rounding bit, and the Booth digits of its template sample:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - register
     - bits
     - content after C3
   * - ``error_c4``
     - 31 a tap
     - ``e * 2^(15 - mu)``, sign extended
   * - ``rounding_c4``
     - 1
     - 1 when ``mu`` is not 0
   * - ``booth_negative``, ``booth_single``, ``booth_double``
     - 8 a tap each
     - radix-4 Booth digits of ``t[n-i]``

``mu`` here is ``mu_c3``, the step size that the sequencer gives with the
sample in C3, so the shift and the rounding bit always belong to the error
that they go with.

In C4 each tap adds, in one compressor tree, the eight Booth rows of
``error_c4 * t[n-i]`` with their sign-extension constant, the weight times
``2^15``, and ``2^14`` when ``rounding_c4`` is set. One 47-bit carry-propagate
add gives the sum ``S``. The new weight is bits 32 to 15 of ``S``, or the 18-bit
limit of the sign of ``S`` when bits 46 to 32 are not all equal. The magnitude
of ``S`` stays below ``2^46``, because ``|e * 2^(15 - mu) * t|`` is at most
``2^45`` and ``|w * 2^15|`` is below ``2^32``, and the 47 bits never wrap.

This is the rule of the weight loop exactly, for every ``mu``. With ``w`` an
integer and ``R * 2^(15 - mu)`` equal to ``2^14`` for ``mu > 0`` and to 0 for
``mu = 0``,

.. code-block:: text

   w + floor((e*t + R) / 2^mu)
     = floor((w * 2^mu + e*t + R) / 2^mu)
     = floor((w * 2^15 + e * 2^(15-mu) * t + 2^14 [mu > 0]) / 2^15)

where the last line multiplies numerator and denominator by ``2^(15 - mu)``.
The clamp then acts on the same value as ``sat_18`` does. The scale ``2^15``
is fixed and the weight registers hold plain weights. A record with another
``mu`` therefore finds the weights as the previous record left them.
For example, with ``mu = 4``, ``e = 100``, ``t = 3`` and ``w = 1,000`` the
rule gives ``1,000 + (308 >> 4) = 1,019``. C3 stores ``100 * 2^11 = 204,800``,
and C4 forms ``32,768,000 + 614,400 + 16,384 = 33,398,784``, which is
``1,019.25 * 2^15`` and keeps 1,019.

Each tap has its own copy of the scaled error, so that no error bit drives the
Booth rows of both taps. Every bit of ``error_c4`` feeds two inputs of each of
the eight rows of its tap, and a shared register would carry twice that load
across both trees. With one copy a tap, each copy can also sit next to its
tree. The error register ``e`` itself feeds only the averager.

Template reads and writes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each template macro's output goes straight into ``read_data_q`` in its wrapper,
which loads in the cycle after each read and keeps the word until the next
one, as the macro's output does. The register costs a cycle, and we start every
read a cycle earlier to make up for it. ``read_data_q`` then shows each word's data in the cycles in
which a macro output used directly would show it, and no stage of the pipeline
moves. The sequencer addresses the template macros with the look-ahead word.
In a cycle in which the capture FIFO announces a word (``next_valid``), that is
the announced word. In any other cycle it is the word that will be in the first
pipeline position after the cycle's edge. Both macros of mode ``m`` are read
in every cycle in which the look-ahead word is one of words 0 to 511 of a
record of mode ``m``. The wrapper registers the request and the address, the macro
takes them one edge later, and ``read_data_q`` shows the data from the third
cycle after the request.

For example, take word ``k`` with its step in cycle ``c``, the step of word
``k + 1`` in the next cycle, then a bubble and the step of word ``k + 2``:

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 16 20

   * - cycle
     - capture FIFO
     - template address
     - ``read_data_q``
     - stage T
   * - ``c - 1``
     - announces ``k``
     - ``k``
     -
     -
   * - ``c``
     - step of ``k``, announces ``k + 1``
     - ``k + 1``
     -
     -
   * - ``c + 1``
     - step of ``k + 1``
     - ``k + 1``
     -
     -
   * - ``c + 2``
     - bubble, announces ``k + 2``
     - ``k + 2``
     - ``k``
     - captures ``k``
   * - ``c + 3``
     - step of ``k + 2``
     - ``k + 2``
     - ``k + 1``
     - takes ``k`` from the capture register

In general ``read_data_q`` shows word ``k`` from the second cycle after its
step until the cycle after the step of word ``k + 1``, which in the example is
the single cycle ``c + 2``. Stage T keeps the data of the cycle after each step
and takes it at the next step, straight when that step follows at once and
from its capture register after a bubble.

A held template word goes to its macro (``hold_write``) in a cycle in which the
holding register is full, no write of it is under way, and the look-ahead word
is not one of words 0 to 511 of a record of the held word's mode. The macro
takes the write one edge later, at the edge at which it would take the read of
that look-ahead word. For a record of mode ``m`` with the steps of its words 0
and 512 in cycles ``c0`` and ``c512``, a word for mode ``m`` is therefore held
back in every cycle from ``c0 - 1`` to ``c512 - 2``, and ``c512 - 1`` is the
first cycle in which it can go. The macro has taken its last read of word 511
at the edge before, so ``read_data_q`` still holds word 511's data in cycle
``c512 + 1``, when stage T captures it. The holding register is free again two
cycles after ``hold_write``.

Averager
~~~~~~~~

Each lane keeps its 2,048 bins in one single-port memory of 1,024 words of 64
bits (Memories). Lane bin ``k`` is record word ``k`` of the lane, and word
``j`` holds lane bin ``2j`` in bits 31:0 and lane bin ``2j + 1`` in bits
63:32. Channel bin ``i``, in the order of the readout stream, is lane
``i mod 2``, word ``i div 4``, and the high half when ``(i div 2) mod 2`` is
1. Word ``j`` of lanes 0 and 1 together thus holds channel bins ``4j`` to
``4j + 3``: lane 0 low, lane 1 low, lane 0 high, lane 1 high.

The macro does a read or a write in a cycle, never both. With ``A_REN`` and
``A_WEN`` high together it writes through, so a read-add-write in one cycle
would read its own new value. Each lane therefore reads a word once, adds
both of its errors and writes it back in a later cycle, and it decides in
every cycle whether its port reads or writes.

We count the lane's work in averager steps. ``S(k)`` is the cycle of the step
in which record word ``k`` is in C4, with its error ``e(k)`` in the
canceller's error register (the sequencer's ``average_write`` and
``write_word`` describe that word). ``S(2048)`` is the next step after
``S(2047)``, whatever word it moves. That is a word between records, or the
next record's word 0 when the records are back to back, and then
``S(2048)`` is that record's ``S'(0)``. For an averaged record the lane
works as follows, for each word ``j`` (0 to 1,023):

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - work
     - when
     - how
   * - read
     - in cycle ``S(2j)``, except on the first averaged record of a run
     - the port registers load the read at the edge that starts ``S(2j)``,
       from ``next_step`` and the sequencer's flags for the word that the
       next step puts in C4 (``average_read``, ``read_word``)
   * - even error
     - at the edge that ends ``S(2j)``
     - ``error_low`` takes ``e(2j)``
   * - odd error
     - at the edge that ends ``S(2j + 1)``
     - ``error_high`` takes ``e(2j + 1)``, with the address ``j`` and the
       first-record flag
   * - sum
     - at the edge that ends ``S(2j + 2)``, for ``j = 1023`` the edge that
       ends ``S(2048)``
     - ``bins_write_data`` takes ``{rd[63:32] + e(2j+1), rd[31:0] + e(2j)}``
       with each error sign-extended to 32 bits and ``rd`` from
       ``read_data_q``, or ``{e(2j+1), e(2j)}`` sign-extended on the first
       averaged record of a run. The write is then pending
   * - write
     - in the first cycle from ``S(2j + 2) + 1`` on that holds no read
     - the port registers load the write

``read_data_q`` shows word ``j`` from cycle ``S(2j) + 2`` until the next read
replaces it, which is at ``S(2j + 2) + 2`` at the earliest. ``S(2j + 2)`` is
at least two cycles after ``S(2j)``, so the sum always sees word ``j``.

At every edge the port registers are set for the next cycle. If that cycle
holds a read (an averaging read or a readout read), they load the read.
Otherwise, if a write is pending, they load the write
(``A_MEN = A_WEN = 1``, ``A_REN = 0``, ``A_ADDR = j``, ``A_DIN`` from
``bins_write_data``), and the write is no longer pending. Reads fall only in
the cycles ``S(2j)``, and within a record ``S(2j + 2) + 1`` is a bubble or the
odd step ``S(2j + 3)``. So within a record the write of word ``j`` lands in
``S(2j + 2) + 1`` and never waits. Only the record's last word can meet a
read. ``S(2048) + 1`` holds a read when the next record is averaged, starts
exactly one word after the last word (one word between the records) and no
bubble falls between ``S(2048)`` and its ``S'(0)``. The write then goes in
``S(2048) + 2``, which is a bubble or ``S'(1)`` and never a read, and the next
record's first write comes at ``S'(2) + 1`` or later, so two writes never
meet. Whether the last write waits thus depends on where the bubbles fall,
and so on the phase between ``adc_clk`` and ``core_clk``. The lane decides
from the next cycle's port and never from the gap between records (design
review, D1).

For example, take two averaged records with one word between them, and the
steps of words 2,046 and 2,047 and of the word between in cycles ``c``,
``c + 1`` and ``c + 2``. Without a bubble after ``c + 2`` the write of word
1,023 waits a cycle, and with one it goes at once:

.. list-table::
   :header-rows: 1
   :widths: 10 20 25 20 25

   * - cycle
     - step, no bubble
     - port, no bubble
     - step, with the bubble
     - port, with the bubble
   * - ``c``
     - ``S(2046)``
     - read word 1,023
     - ``S(2046)``
     - read word 1,023
   * - ``c + 1``
     - ``S(2047)``
     - write word 1,022
     - ``S(2047)``
     - write word 1,022
   * - ``c + 2``
     - ``S(2048)``
     - idle, word 1,023 summed at the end
     - ``S(2048)``
     - idle, word 1,023 summed at the end
   * - ``c + 3``
     - ``S'(0)``
     - read word 0, the write waits
     - bubble
     - write word 1,023
   * - ``c + 4``
     - ``S'(1)``
     - write word 1,023
     - ``S'(0)``
     - read word 0
   * - ``c + 5``
     - ``S'(2)``
     - read word 1
     - ``S'(1)``
     - idle

The sequencer's ``busy`` keeps a record in progress until the last write has
been made. Beside the averaged words in the pipeline it counts the last pair
from ``S(2047)``, when the odd error is taken, through ``S(2048)``
(``pair_open``) and the cycle of the write (``write_pending``). A deferred
write happens only when the next record is averaged, which keeps ``busy``
high anyway. Release 3.1 made a record's last write in ``S(2047) + 1``, so a
readout start that waits for a record and the completion of a run come
``S(2048) - S(2047)`` cycles later than in release 3.1. The readout's end
follows its stream, which ``host_clk`` paces (tarawa-abc interface, Cycles
that moved from release 3.1).

The readout engine reads the bins through the same port. No averaging access
meets it, because a readout starts only once ``busy`` is low and records that
start in the readout state are not averaged. A request (``bin_read``,
``bin_channel``, ``bin_index``) with ``bin_index[1:0] = 0`` reads word
``bin_index[11:2]`` in both lanes of ``bin_channel``, whose port registers
hold the read in the cycle after ``bin_read``. The other three requests of the word
read nothing. Every bin reaches ``bin_data`` four cycles after its
``bin_read``, from ``read_data_q`` of lane ``bin_index[0]``, bits 63:32 when
``bin_index[1]`` is 1 and bits 31:0 otherwise. When the four requests of a
word come in four cycles, the next word's read replaces ``read_data_q`` at
the same edge at which ``bin_data`` takes the word's last bin, so every bin
comes from its own word. Each lane makes 1,024 reads a readout instead of
release 3.1's 2,048.

Host link
~~~~~~~~~

The deframer checks each packet on ``host_clk`` and pushes it, or a drop token
for a bad one, into an 8-entry Gray-pointer command FIFO. The core side pops
one entry a cycle, so the FIFO never fills. The host side can push at most one
packet every two ``host_clk`` cycles, which is four core cycles or more at
either grade. A good packet enters the FIFO with its opcode as the command
kind, and kind 0 is the drop token. The deframer's table gives opcode 6 (HOLD)
a length of three nibbles, and on the core side kind 6 loads ``cfg_hold_taps``
from payload bit 0 and ``cfg_push_error`` from bit 1, beside the other
settings and clocked as they are. Every HOLD writes both. Settings go to the
sequencer, template words to the holding register, readout requests and drop
tokens to the sequencer.

The readout engine streams the 4 header words and then the 8,192 bins into an
8-entry readout FIFO towards ``host_clk``. It keeps count of the reads in flight
so that the FIFO never overflows. A stream starts once the host side sees the readout FIFO full
behind its output register, so it never runs dry. On the host side a serializer
sends two bytes a ``host_clk`` cycle through the DDR output, and idles for at
least one ``host_clk`` cycle after a stream's last word, which is marked by a
33rd FIFO bit. Each output bit is a pair of
``host_clk`` flip-flops and a 2-input mux selected by ``host_clk``. The
flip-flop of the high phase loads on the falling edge before it is selected and
the one of the low phase on the rising edge, so neither changes while the mux
passes it. ``rd_clk`` is made by the same structure from constants, so data and clock see
the same cells. ``host_ready`` and ``host_error`` are synchronized levels from
the core, registered on ``host_clk`` in the east strip and run to their south
pads as data.

Activity clock gates
--------------------

Release 3.0 took 38.02 mW on the core rail on the workload at 8.0 ns. Sign-off's
power by instance put 11.2 mW in the clock tree buffers and about 2.8 mW in
the registers of each lane, and much of that went to registers that had
nothing to do. Every lane register moved on every word, inside a record or
not, and the SRAM read data registers loaded in every cycle. Yet a canceller's
results are used only inside records, an LMS update's only in blank records
that adapt, and an averager's only in averaged records and readouts. Release
3.1 therefore puts each lane unit behind clock gates that open only while it
has work, so that its flip-flops and the clock tree below each gate stop
outside it. The goal is at most 30.4 mW on the core rail on the same
workload, 20% under release 3.0, with every pin as in release 3.0, cycle for
cycle.

Unit steps
~~~~~~~~~~

The sequencer keeps three flags, each loaded in every cycle from what the
pipeline can hold in the next one, and the core gives each unit the steps
that fall while its flag is high (``canceller_step``, ``lms_step``,
``averager_step`` and ``averager_next_step``, the flag and ``step`` or
``next_step``). Inside a unit
every register group is gated on its own load condition, written with the
unit's step. Where release 3.0 had a hold mux selected by ``step``, the step
is now a term of the gate's enable and the mux is gone.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - flag
     - high while
     - loaded from
   * - ``canceller_active``
     - a record word is in the capture FIFO's output register or in
       positions 0 to 4 (the first position to C3)
     - ``in_record`` a cycle ahead, next and now, and ``record_at[4:1]``,
       which marks the record words in positions 1 to 4
   * - ``lms_active``
     - a word of a blank record that adapts is in positions 2 to 5
     - ``update_at[5:1]``
   * - ``averager_active``
     - an averaged record is in positions 1 to 5, or its last pair or its
       last write is pending
     - ``busy``

The flags may stay high a word longer than the unit needs, which only lets
the unit load as release 3.0 did. The canceller thus steps from a record's
first word in the capture FIFO's output register until its last word has
left C3, the LMS update while a word that adapts is in its pipeline up to the
last weight write, and the averager from the read setup of an averaged
record's first word until its last write has gone. The readout's reads open
the averager's port registers on their own (below).

Gates
~~~~~

Every gate is a ``clock_gate`` with ``scan_en`` on its test enable, and its
enable also holds ``~rst_n``, so that a clock edge clears its registers even
where the reset net has no falling edge, as in simulation from a random
start. Registers per lane are counted for lane A0, which has 616 with its bin
read data register (lane A1 has 600, without ``partner_previous``).

.. list-table::
   :header-rows: 1
   :widths: 26 30 34 10

   * - gate
     - enable
     - registers
     - flops
   * - canceller ``u_step_gate``
     - ``canceller_step``
     - ``code_read``, ``code_t``, ``code_c1``, ``code_c2``, ``own_current``,
       ``partner_previous``, ``products``, ``residual``,
       ``baseline_step_c3``, ``error``
     - 171
   * - canceller ``u_capture_gate``
     - ``canceller_step | step_last``
     - ``step_last``, ``template_capture``
     - 17
   * - canceller ``u_baseline_gate``
     - ``canceller_step & quiet``, as before
     - ``baseline``
     - 31
   * - LMS ``u_step_gate``
     - ``lms_step``
     - ``taps_c2``, ``taps_c3``, ``booth_negative``, ``booth_single``,
       ``booth_double``, ``error_c4``, ``rounding_c4``
     - 175
   * - LMS ``u_weight_gate``
     - ``lms_step & update``, as before
     - ``weights``
     - 36

Release 4.0 redid the averager's gates for its schedule. Each register group
has a gate of its own with its own load condition, so that no register loads
on a wider enable than it needs. In the lane ``step`` and ``next_step`` are
``averager_step`` and ``averager_next_step``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 42

   * - register group
     - width
     - gate
     - load condition
   * - port registers ``bins_read``, ``bins_write``, ``bins_address``
     - 12
     - ``u_port_gate``
     - a read in the next cycle (``readout_read``, or ``next_step`` when
       the next step puts in C4 an even word of an averaged record other
       than the run's first), a pending write, or an access to end
       (``bins_read`` or ``bins_write`` set)
   * - even error ``error_low``
     - 16
     - ``u_low_gate``
     - ``step & average_write & ~write_word[0]``, the step ``S(2j)``
   * - odd error ``error_high``, ``write_address``, ``write_first``
     - 27
     - ``u_high_gate``
     - ``step & average_write & write_word[0]``, the step ``S(2j + 1)``
   * - write data ``bins_write_data``
     - 64
     - ``u_write_data_gate``
     - ``step & pair_open``, the step ``S(2j + 2)`` that follows an odd error
   * - ``read_data_q`` in ``sram_bins``
     - 64
     - ``u_read_data_gate``
     - ``read_taken``, the macro read at the last edge

Three registers of a lane run on the ungated clock: the averager's
``pair_open`` and ``write_waiting`` and the wrapper's ``read_taken``. So 613
of lane A0's 616 flip-flops sit behind a gate. The canceller's step and
capture gates hold 31% of the lane's flip-flops, the LMS update's step gate
28%, the averager's four gates 19% and the bin read data gate 10%.

Outside the lanes, four register groups of the readout and the template
writes idle nearly all the time and have gates of their own, and so has each
template macro's read data register:

.. list-table::
   :header-rows: 1
   :widths: 30 30 30 10

   * - gate
     - enable
     - registers
     - flops
   * - ``u_read_data_gate`` in each ``sram_template``
     - ``read_taken``
     - ``read_data_q``
     - 32
   * - host link ``u_header_gate``
     - ``readout_start`` or the header state
     - ``header_words``
     - 128
   * - host link ``u_template_word_gate``
     - a template command leaving the command FIFO
     - ``tmpl_channel``, ``tmpl_mode``, ``tmpl_index``, ``tmpl_data``
     - 28
   * - host link ``u_return_gate``
     - ``bin_data_valid``
     - ``return_data``
     - 32
   * - core ``u_bin_data_gate``
     - ``readout_pending[2]``
     - ``bin_data``
     - 32

The sequencer's word facts, the capture FIFO and the rest of the host link
keep the clocks that they had in release 3.0. The settings registers idle as
well, but their block is left as it is. Release 3.1 had 82 clock gates (38 in
release 3.0) and 4,520 flip-flops. Release 4.0 has four bin wrappers instead
of eight, so 78 clock gates, and 4,508 flip-flops, because each lane's
averager and bin wrapper hold four fewer and the readout's bin select and the
sequencer's ``pair_open`` four more.

Why the pins do not change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gated register loads at some of the edges at which it loaded in release
3.0. For the canceller and the LMS update, which release 4.0 keeps as release
3.1 has them, we show that every value that a pin or a kept register (the
weights, the baseline and the bins) can read was loaded at an edge where the
gate is open, from inputs that are the same as in release 3.0. The averager
of release 4.0 has no ungated form, and its gates are shown against its own
schedule.

Canceller. A record word passes from the capture FIFO's output register into
``code_read`` and on to ``error`` in six steps, and ``canceller_active`` is
high at all six. Everything that the word's error, the baseline update and
the LMS update read was loaded at those steps, or is a kept register. The
canceller's first step of a record is that of its first word. At that step
and the next, ``own_current`` loads the samples of the two words before the
record, which are 0 because they lie outside the record or past word 511. So
the partner's previous sample, which lane 0 takes at the end of the first
word's stage T, is 0 as in release 3.0. After the last word has left C3, each
register keeps the value of a record word or of a word just after it. The
averager takes ``error`` at the last word's C4 step, when it still holds that
word's error, and the next record overwrites the rest before it reads them. The
baseline and weights load under their own gates, as before.

Stage T's capture is the case that a gate on the step alone gets wrong. Take
word ``k`` stepping in cycle ``c``, ``k + 1`` in ``c + 1``, a bubble in
``c + 2`` and ``k + 2`` in ``c + 3`` (Template reads and writes).
``read_data_q`` shows word ``k`` only in ``c + 2``, when no step falls, and
stage T takes it from ``template_capture`` at ``c + 3``. With a gate on the
step, ``template_capture`` would keep word ``k - 1``'s template and word
``k`` would be predicted with it, for about 128 words of each record and lane
at 125 MHz. ``u_capture_gate`` therefore also opens in the cycle after each
step, through ``step_last``. Because ``step_last`` opens its own gate, it
always falls back to 0 in the cycle after the last step, and it is never left
high when the canceller stops.

LMS update. A word with its update flag set reads ``taps_c2`` and ``taps_c3``
loaded at its C1 and C2 steps, and ``error_c4``, ``rounding_c4`` and the
Booth digits loaded at its C3 step. ``lms_active`` is high at all of them,
because the word's flag is in ``update_at`` from its T step on. Outside these
words the pipeline registers keep old values, which the weights never take,
since the weight gate opens only with ``update``.

Averager. ``error_low`` loads at ``S(2j)`` and ``error_high`` at
``S(2j + 1)``, and the sum reads both at the end of ``S(2j + 2)``. The next
even error loads at that same edge and the next odd one a step later, so the
sum always sees its own pair. ``bins_write_data`` loads at ``S(2j + 2)`` and
goes to the macro in the cycle of the write, one or two cycles later, before
the next sum. The port registers load a read in the cycle before a step, which
can be a bubble, so their gate opens on ``next_step`` and not on the step (the
port A case of release 3.1, design review P1). It also opens for a pending
write and while ``bins_read`` or ``bins_write`` is set, so that each access
lasts one cycle. ``read_data_q`` loads in the cycle after each read and holds
the word through bubbles, as the macro's output does. The readout's reads
open the port registers through ``readout_read``.

Readout and template words. Each of these registers loads only under the
condition that its gate now takes, so it holds exactly what it held in
release 3.0.

Operand isolation
~~~~~~~~~~~~~~~~~

The canceller's error moves with every word of every record, but the
averager's two 32-bit adders take it only from ``error_low`` and
``error_high``, which load at averaged steps alone, so the adders are still
in records that are not averaged. The canceller's
multipliers and carry networks and the LMS update's trees take only gated
registers and the weights, so they are still outside their units' work
without more. The baseline update's shift and adder move with the error in
every record, and their sum is used only in the quiet window. A hold there
would put a gate into the one-cycle baseline loop, so we left it as it was.
The LMS update's shift of the error by ``15 - mu`` also moves in every
record. It is a shift and no adder, and it is left as well.

Enables, placement and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every enable path starts at a flip-flop: the sequencer's flags, ``step`` (the
capture FIFO's output register), ``update_at[5]``, ``averaged_at[5]``,
``step_last``, ``pair_open``, ``bins_read``, ``bins_write``, ``read_taken``,
``readout_pending[2]``, ``bin_data_valid``, ``readout_start``, the readout
state and the command FIFO's output register, with an AND, an OR or a small
compare behind it. The port gate also takes ``next_step``, which the
capture FIFO forms by comparing its pointer registers, and ``readout_read``,
which is ``bin_read`` and the lane decode. A gate near its group's root sees
the clock up to about 2 ns before its flip-flops, so each enable is budgeted
at the slow corner with that lead, and the gate is placed where the budget
holds.

The read data gates sit at their macro's own clock tap, so the macro and its
read data register still part where release 3.0 has them. A gate higher in
the tree would add early derate on the register's branch and late derate on
the macro's, about 0.15 ns, and leave about 0.51 ns after the bin read
instead of 0.66 ns (SRAM reads and writes). The tree builder takes each gate as the root
of its group, so the tree below a closed gate stops. Insertion stays within
3.5 ns and skew within 0.6 ns with the gates in, for each domain and each
gated group.

Shift mode, the four scan chains and their number are kept. The new
flip-flops are scan flip-flops stitched like the others, and every new gate
passes the clock while ``scan_en`` is high.

Checking the pins against the previous release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench runs on every release. Release 3.1 was also compared with
release 3.0 at every output pin, cycle for cycle, on random traffic with a
bubble forced after each step, and each lane unit of release 3.1 was proved
by k-induction to agree with release 3.0's wherever a pin or a kept register
reads it (release 3.1's specification, Showing that nothing changed at the
pins). The canceller and the LMS update of release 4.0 are those units
unchanged.

Release 4.0 is compared with release 3.1 in the same way
(``make release_compare``). The comparison reads release 3.1's RTL from its
commit with its modules renamed and runs both chips side by side from one
random start state, at 8.0 and 9.708 ns. Its traffic adds records 0 to 3
words apart, with a FIFO bubble forced before and after the new record's
first step and between ``S(2047)`` and ``S(2048)``, and it steps events one
cycle at a time across the readout's start and end: a bad packet, an ignored
push, a push that starts a run and a readout request while a run is in
progress. It allows exactly the moves that the interface document lists, by
``D = S(2048) - S(2047)`` cycles taken from release 4.0's own steps, together
with the header counts, ``host_error`` level and run start that an event in
the moved window changes. Any other difference fails the run. Its controls
(``make release_compare_controls``) write a cycle early or a cycle late,
decide the deferral from the gap between records, or move the readout start
a cycle more than allowed, and each must fail.

The averager port proof covers what a simulation can miss. With bubbles
anywhere and records at every gap, it shows on ``averager_lane`` that no bin
macro reads and writes in one cycle, and that each word of an averaged record
is written once, after its read, with the read data and both errors summed.
``sram_bins`` asserts the first in every simulation.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - clock
     - source
     - period
     - sinks
   * - core_clk
     - pad next to the south-west corner
     - 8.0 ns or 9.708 ns by grade (func), 40 ns (shift)
     - core domain, all 8 SRAMs
   * - adc_clk
     - west pad next to the north-west corner
     - 10 ns
     - port registers, FIFO write side
   * - host_clk
     - east pad
     - 20 ns
     - host link
   * - rd_clk
     - generated on the ``rd_clk`` port from host_clk
     - 20 ns
     - forwarded clock, no sink

``core_clk`` comes in two grades of the same die. The 125 MHz grade (8.0 ns)
is the one whose timing is signed off. The 103 MHz grade (9.708 ns) is the
standard grade, and that sign-off covers its timing, because every core path
has 1.708 ns more at 9.708 ns while the hold and port paths stay the same. The
ADC, host and readout timing, the throughput of 400 MS/s and the readout time
do not depend on the grade. Three things do: the pattern of capture FIFO
bubbles (Word steps), the time at which the core leaves reset after ``rst_n``
rises (Capture FIFO), and the ``core_clk`` phase at which a packet, a push and a record start meet. The resets and a
workload run must therefore be simulated at 9.708 ns as well as at 8.0 ns.

The sign-off modes are ``func`` and ``shift``. A ``clock_mux`` at the root of
the ``adc_clk`` tree and one at the root of the ``host_clk`` tree select
``core_clk`` when ``test_mode`` is high, whatever ``scan_en`` does. So the
capture cycle of a scan test (``scan_en`` low) also runs every domain on
``core_clk``, and the ``shift`` constraints leave ``scan_en`` free, which times
the capture paths between domains at 25 MHz as well as the shift paths.

Each domain has a ``reset_sync`` (asynchronous assert, release on the second
edge of its clock) fed by ``rst_n``, and ``test_mode`` bypasses it. The
crossings are the Gray pointers of the capture, command and readout FIFOs
through ``sync_bit``, the run-complete and error levels into ``host_clk``, and
the reset-released flags that keep the host and adc sides from accepting a
transfer while the core is still in reset. Registers that drive an SRAM's
address, enable or data pins take a synchronous reset instead of an
asynchronous one, so that ``rst_n`` can never change them inside the macro's
setup and hold window (second review, case 4).

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` puts the three domains into reset together, but each one leaves it
on the second edge of its own clock. A domain whose clock is stopped while
``rst_n`` rises therefore stays in reset, and the other two run without it,
until its clock has given those two edges. The ADC or the host does this at
the pins when it stops its clock, and so does a board that holds ``core_clk``
over a reset. One rule holds at every port: no port accepts a transfer while
the logic behind it is in reset. Behind the ADC bus and the command input
that logic is the core, so the core's synchronized reset serves as its
released flag. One ``sync_bit`` pair carries it into ``adc_clk`` and another
into ``host_clk``, and there it gates the write enables of the capture FIFO
and of the command FIFO.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - in reset
     - what the other two domains do
   * - core
     - ADC words are captured and then dropped in front of the capture FIFO,
       and packets are deframed and dropped in front of the command FIFO, so
       none of them reaches the core later. A packet dropped this way is not
       counted and does not set ``host_error``. ``host_ready`` and
       ``host_error`` are low, because the levels they follow are core
       registers. A readout that was streaming when ``core_clk`` stopped
       sends what the readout FIFO, its output register and the serializer
       hold (at most 40 bytes), then stops with ``rd_valid`` low, and the
       reset ends it.
   * - adc
     - The capture FIFO's write side holds its pointers at zero, so the core
       sees an empty FIFO and takes no step. Packets, settings and readouts
       work as usual. A record that was in progress when ``adc_clk`` stopped
       ends with the reset, and its last words never leave the pipeline.
   * - host
     - No packet can come in, and ``rd_clk`` stops with ``host_clk``. The
       core goes on taking ADC words, averages records and can complete a
       run, but ``host_ready`` and ``host_error`` stay low until the host
       side has left reset and its synchronizers have taken the core's
       levels, which is on the fifth ``host_clk`` edge after the clock
       restarts. A readout that was streaming when ``host_clk`` stopped is
       ended by the reset.

The first transfers after a restart follow from the same structure. When
``adc_clk`` restarts, the words on its first two edges meet port registers
that are still in reset and are lost, and a push on the third edge starts a
record, as after any reset. When ``host_clk`` restarts, the first packet
taken is one whose opcode comes on its third edge. When ``core_clk``
restarts, the core leaves reset on its second edge. A word takes three
``adc_clk`` edges from the pin into the capture FIFO and the released flag
takes two, so the FIFO takes the word sampled on the last ``adc_clk`` edge
before the core's release and every word after it. A packet enters the
command FIFO two ``host_clk`` edges after its last nibble, so it is taken if
that nibble is sampled after the release, even when the packet began while
the core was still in reset. On the chip either synchronizer can settle one
edge later, and the interface therefore promises these transfers only from
the third ``core_clk`` edge on.

The registers that drive SRAM pins keep their values while ``core_clk`` is
stopped over a reset, because they take the reset synchronously. Its first
edge afterwards completes the one template or bin access that was pending
when it stopped, and clears them. Memory contents are undefined after every
reset, so no pin shows it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - instances
     - macro
     - use
   * - ``tmpl_a_0``, ``tmpl_a_1``, ``tmpl_b_0``, ``tmpl_b_1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - template of channel a or b in mode 0 or 1, ``t[2k]`` in bits 15:0 and ``t[2k+1]`` in 31:16 of word ``k``
   * - ``bins_a0``, ``bins_a1``, ``bins_b0``, ``bins_b1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - bins of lane A0, A1, B0 or B1, lane bin ``2j`` in bits 31:0 and ``2j+1`` in 63:32 of word ``j``

The names are those of the wrapper instances, and the macro inside each is
``u_macro``. Release 3.1 keeps its bins in eight two-port 1024x32 macros
(``bins_a0_0`` to ``bins_b1_1``, by channel, lane and half of the record),
which read on port A and write on port B in the same cycle. Release 4.0 has
one single-port 1024x64 macro a lane. It holds the lane's 2,048 bins in
784.48 x 336.46 um (263,946 um2), about the area of one two-port 1024x32 that
holds 1,024, and reads or writes in a cycle, never both (Averager). Its
address, enable and clock tables are those of the two-port macro's port A,
and a write with ``A_REN`` low leaves ``A_DOUT`` as it was. At the typical
corner a 64-bit read takes 91.8 pJ and a write 110.9 pJ, about what two
two-port accesses took.

Access at the slow corner is about 7.4 ns (bins) and 6.5 ns (templates) of
the 8.0 ns period, so the data out goes straight into a register at the
macro's data pins (Timing). That register is ``read_data_q``
in each wrapper. It has no reset and no mux in front, and loads through the
wrapper's clock gate ``u_read_data_gate`` in the cycle after each read, and
every read is set up a cycle early to make up for it (Template reads and
writes, Averager). The macro's output holds between reads (a write leaves it
as it was), so the register shows in every cycle what it would show if it
loaded in every cycle. BIST inputs are tied off, ``A_DLY`` is tied to 1, and
the bit masks are all ones except for template half-word writes. The
wrappers hold the memory enables low while ``test_mode`` is high. All signal
pins of both macros are on Metal2 along one long edge.

Floorplan
---------

Macro area is 4 x 263,946 + 4 x 79,720 = 1.375 mm2, against release 3.1's
2.432 mm2. Release 3.1's routed layout holds about 0.723 mm2 of standard cells
and spares. At 52% utilization the core needs (1.375 + 0.723) / 0.52 =
4.03 mm2, about 2,008 um square. The ring needs 320 um a side (seal ring
offset 70, bond pad 70, I/O cell 180) and about 50 um for the core ring, so
the die is about 2,748 um square and 7.55 mm2, 27% under release 3.1's
10.37 mm2 and inside the level's 7,776,300 um2. These are the plan's figures.
``make outline`` derives the outline from a routed layout of the frozen RTL,
sizing the core so that cells and macros fill 52% of it, and the utilization
check holds the routed layout between 51.5 and 52.0%. On the frozen RTL it
found 704,884 um2 of standard cells with the spares, so 52% gives a core
side of 1,999.8 um, rounded up to 2,005 um, and a die of 2,745 um square
(7,535,025 um2, 27.3% under release 3.1's). The first full layout
(``layout-4.0``) fills 51.70% of that core.

.. code-block:: text

                  north: adc_b port registers, adc_clk trunk
        +------+-----------------------------+---------------+-----+
        | FIFO | tmpl_b pair, canceller B,   | bins_b1   R0  |     |
      w |------| lms B ->                    | averager B -> |  e  |
      e |      |                             | bins_b0   MX  |  a  | host link,
      s | port |-----------------------------+---------------|  s  | readout,
      t | regs | tmpl_a pair, canceller A,   | bins_a1   R0  |  t  | DDR out
        |  A   | lms A ->                    | averager A -> |     |
        |      | sequencer, reset control    | bins_a0   MX  |     |
        +------+-----------------------------+---------------+-----+
             south: core_clk entry, push/blank/mode registers, test control

The four bin macros form one column on the east side of the core. Each
channel's pair faces across its averager channel (about 150 um), lane 0 below
and lane 1 above, with channel A to the south and channel B to the north. The
two pairs stand back to back, 40 um apart. The short macro edges carry no
pins.

Across the core the widths add up as west strip, halo 40, macro 784.48, halo
40 and east strip 250, which leaves the west strip about 890 um of the
2,008 um. Up the core, four macros (1,345.8 um), two averager channels (300),
the back-to-back gap (40) and the outer halos (80) leave about 240 um for the
north and south strips. That is too little for the sequencer and reset
control, so the plan puts them at the west strip's south end, beside the
push, blank and mode registers at the south-west corner, and the south strip
keeps the ``core_clk`` entry and the test control. Channel A's port registers
run along the whole west edge with their pads, and the plan puts the capture
FIFO at the north-west corner, where they meet channel B's port registers
from the north edge.

The layouts of release 4.0 do not hold the sequencer and the FIFO there yet.
Nothing constrains them, and the placer puts the sequencer and core reset
between the two channels' template pairs, at the centre of their loads, and
the capture FIFO at the middle of the west edge. A placement region at the
south end was tried once, and global placement emptied the south end
instead, so the region was dropped. This is open (design review, D4). The west strip holds per channel the template pair, canceller and LMS
update, at the west mouth of its averager channel, as in release 3.1. A
template macro with its halos takes 497 um of the strip's 890. Signal routing
over a macro is only possible on Metal5, which runs horizontally, so no wire
crosses the column vertically. The floorplan script derives every width and
position from the outline and the macros' sizes, and the widths given here
are the plan's.

We first meant each lane's LMS update to sit right beside its canceller. The
placer puts it where its own paths pull it instead, between the canceller,
which takes the weights, and the capture FIFO and sequencer, which give the
taps, the error and ``mu``. The centroids of a lane's LMS and canceller
registers stand 280 to 660 um apart, and ``make lane_placement`` reports them
for each layout. No region or guidance holds them together, because the
paths between the two do not set the clock. In the first full layout of the
125 MHz grade (``signoff-p5``) the worst setup path from a canceller into its LMS update had
1.51 to 2.05 ns of slack at the slow corner, and from the weights into the
canceller's products 0.17 to 0.62 ns, while the worst paths of the chip
stay inside the LMS update (C4, from 0.11 ns). The local skew on each lane's
C4 paths is given in the clock note. Corrected samples enter the averager
channels from the west, and readout data leaves from the east to the host link
in the east strip.

Spare cells
~~~~~~~~~~~

The layout carries islands of spare cells, so that a fix found after tape-out
can be made in metal alone. Each island is one cell of each kind below, set
side by side in one row and named ``spare_<island>_<kind>``, so that the
pattern ``spare_*`` finds them all.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - kind
     - cell
     - connections
   * - ``ff``
     - ``sg13g2_sdfrbpq_1``
     - ``D`` low, ``RESET_B`` high, ``CLK`` on an ungated net of the clock
       tree of the nearest register, joined after the tree is built,
       ``SCE`` on ``scan_en``, ``SCD`` and ``Q`` in a scan chain
   * - ``mux``
     - ``sg13g2_mux2_1``
     - inputs low, output open
   * - ``nand``
     - ``sg13g2_nand2_1``
     - inputs low, output open
   * - ``nor``
     - ``sg13g2_nor2_1``
     - inputs low, output open
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - inputs high, output open
   * - ``inv``
     - ``sg13g2_inv_2``
     - input high, output open
   * - ``lo``
     - ``sg13g2_tielo``
     - drives the eight low inputs
   * - ``hi``
     - ``sg13g2_tiehi``
     - drives the four high inputs

An island takes 127 um2. Liberty allows a tie cell eight loads, so the low
tie takes ``D`` and the seven inputs of the mux, NAND and NOR, and the high
tie takes ``RESET_B`` and the four inputs of the AOI and inverter. Every gate
input is therefore at a defined level and the gates draw only leakage. A
metal-only change disconnects an input from its tie net and joins it to a
design net. A spare flip-flop that a change uses keeps its clock, its reset
tie (or a reset net) and its scan connections, so the design stays full scan
on the same clock tree, and only ``D``, ``Q`` and, where a reset is needed,
``RESET_B`` are rewired.

The islands are placed after global placement, before the scan stitch and
detailed placement, so that the stitch takes their flip-flops into the four
chains by location, and timing repair, the tree builder and hold repair work
round them. The script (``flow/spare_cells.tcl``) finds the standard-cell rows
that no macro or halo covers and fixes each island in free sites near its
target point, clear of a band along the core edge, where cells are placed by
hand beside their pads, and of the readout output cluster beside the DDR
pads. The targets are, in this order:

1. a line along every band between two macros that is narrower than the pitch
   of 500 um, one island a pitch: the two averager channels and the mouth
   between each template pair;
2. a staggered grid of that pitch over the rest of the core, alternate lines
   offset by half a pitch;
3. the row points farthest from any island, one at a time, until the reach
   meets the aim of 300 um or the island budget is spent;
4. moves of the grid or gap island nearest to the farthest row point, part
   of the way towards it, kept while they shorten the reach.

The rows are sampled at most 40 um apart along their whole length and always
at the first and last row, so that cells at the core edge count. Steps 2 to 4
are repeated with the grid shifted by up to a quarter pitch each way, and the
shift with the shortest reach is kept. The tree builder does not see the
spare flip-flops. After the tree is built, each one joins an ungated net of
its own domain's tree, through buffers of its own where no net near it
arrives late enough, so that it arrives inside the latency range of the
registers that it may replace. The clock check lists them by domain against
those registers.

Islands keep 60 um from the core edge. In a trial with 20 um, the gap
filling put twelve islands at the edges, farthest from every register, and
the ``core_clk`` tree came out four levels deeper and 0.9 ns longer (runs/,
spare cells).

The island budget is the headroom that the routed layout leaves under the 52%
that fixes the outline. On release 3.1's core that was 44 islands
(5,588 um2). On release 4.0's smaller core, 30 islands left a row 356 um
from the nearest and 40 islands (5,080 um2) reach 295.6 um in
``layout-4.0``, inside the aim of 300 um. The reach is measured
on the final layout as the largest Manhattan distance from a logic cell of
the core to the centre of its nearest island, and is reported with the region
that sets it.

Fill
~~~~

Every metal layer must cover at least 25% of each 800 um window of the die
(rules MxFil.h). Fill squares must stay 0.42 um from drawn metal, so over the
lane logic, where short wires leave many narrow gaps, the kit's filler with
its single grid left Metal2 to Metal5 at 23.7 to 24.8% in nine windows of the
west strip. Our own fill (``flow/metal_fill.py``) keeps the kit's squares,
spacings and keep-outs, but tries a new grid origin for every part of the
free area that is left, so that a square goes into each gap wide enough for
it. On the same layout the worst window rose to 26.3%. The kit's filler still
fills TopMetal1 and TopMetal2, and the Activ and GatPoly fill between the
cells is our own as well (``flow/device_fill.py``).

Pads
----

Each edge has 20 pad slots. The ring takes 320 um at each end of an edge,
which on the 2,745 um die leaves 2,105 um between the corners and a pad
pitch of 105.25 um (129 um in release 3.1). Twenty 80 um pads side by side
would need a die of only about 2,240 um, so the die is still set by its core.
The order and sides are release 3.1's, and the bonding diagram is drawn from
the new pitch. Inputs use ``sg13g2_IOPadIn`` and outputs the 30 mA pad. The
order is listed from the corner named.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pads
   * - west, from NW
     - adc_clk, adc_a[15:12], VDD, adc_a[11:8], IOVDD, adc_a[7:4], VSS, adc_a[3:0]
   * - north, from NW
     - adc_b[15:12], VDD, adc_b[11:8], IOVDD, adc_b[7:4], IOVSS, adc_b[3:0], VSS
   * - east, from SE
     - cmd_data[0:3], cmd_frame, host_clk, IOVSS, rd_data[0:1], IOVDD, rd_data[2:3], rd_valid, rd_clk, rd_data[4:5], IOVSS, rd_data[6:7], IOVDD
   * - south, from SW
     - core_clk, adc_push, adc_blank, adc_mode, VDD, VSS, VDD, VSS, IOVDD, rst_n, scan_en, test_mode, IOVSS, VDD, VSS, VDD, VSS, IOVSS, host_ready, host_error

That is 6 VDD, 6 VSS, 5 IOVDD and 5 IOVSS, at least three supply pads an edge.
The east edge has no core supply pad. Its four I/O supply pads sit among the
ten readout outputs, which switch together every 10 ns into 10 pF: with one
I/O ground pad there, about 0.3 A through some 2 nH in a 1 ns edge would lift
the I/O ground by about 0.6 V (second review, case 5). The core grid on that
side is fed through the core ring from the other three edges.

Clock trees
-----------

``core_clk`` enters at its pad next to the south-west corner. We first drew it
as a trunk along the south strip, up the column channel and out along the two
averager channels and the west strip. We built that trunk in a flow variant
and measured it against the tree builder's own tree on the same placement
(clock trunk record in runs/). At global route the trunk had 0.17 ns more
insertion, the same slack, and twice the clock cells and clock power, because
taps near the pad had to be delayed by 2.2 ns to match the far ones. The chip
therefore uses the tree builder's tree from the pad, with the limits below,
and the trunk stays in the flow as a switch that is off. The
SRAM clock pins are tapped earlier than the flops by the macro's internal clock
delay, which we take from the Liberty hold time of its data pins (bin macros
1.05 ns slow and 0.41 ns fast, template macros 0.91 and 0.36 ns). That keeps skew
under 0.6 ns counting the internal delay, gives the read path that much more
time, and meets hold at the SRAM inputs with few buffers. Insertion from the
pad is held under 3.5 ns at the slow corner.

At 8.0 ns every picosecond of skew between a path's own launch and capture is
setup lost. The worst paths (C4 and the SRAM reads) launch and capture inside
one lane, so the local skew within a lane on those paths is the figure we
watch, more than the skew over the whole tree.

We first drew ``adc_clk`` as an L-shaped trunk along the west and north edges.
Placement gathered its 409 registers in the west strip, between 1,500 and
2,250 um up the core, with only five near the north edge, so the tree builder
balances them there without a trunk. ``host_clk`` stays in the east strip. The ten DDR
output muxes sit next to their pads, with ``rd_clk`` in the middle of the
readout pads, and take ``host_clk`` from the root of its tree through one
buffer and repeaters at most 500 um apart. Each mux drives its pad through a
buffer of its own, because the pad's input of up to 0.04 pF would slow the
mux's edge past the constraints' 0.22 ns clock-path limit at the slow corner.
For the same reason the ``core_clk`` input pad drives a single buffer, which
feeds the tree's root buffer and both test-clock feeds. ``rd_clk`` takes only the 50 ps
hold figure as setup uncertainty, because data and ``rd_clk`` are launched by
the same ``host_clk`` edge and its jitter is common to both.

Power
-----

Six VDD and six VSS pads feed a core ring on TopMetal1 and TopMetal2. The core
grid is Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical and
TopMetal2 horizontal straps, and Metal5 straps over each macro cross its
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. Wide TopMetal2 lines keep
5 um apart where they run side by side for more than 50 um. Static drop is held
to 3% per rail with the pads as the only sources.

Scan and test
-------------

Every flip-flop is a scan flip-flop, and the clock gates are ``sg13g2_slgcp_1``
with ``scan_en`` on the test enable. Four chains of about equal length are
stitched by location after the first global placement, from ``cmd_data[i]`` to
``rd_data[i]``, with a lockup latch where a chain changes clock tree. No chain
ends on a synchronizer's first stage. The spare flip-flops are stitched with
the rest, about ten to a chain.

Timing
------

Timing is signed off with ``core_clk`` at 8.0 ns. The budgets are taken at
the slow corner with 0.3 ns of clock uncertainty, a 5% derate and the scan
flip-flop's setup of 0.30 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - slow corner at 8.0 ns
   * - register to register
     - 8.0 - 0.3 uncertainty - 5% derate - scan flop setup leaves about 6.8 ns for clock-to-output and logic
   * - bin read
     - 0.66 ns for wire after the macro's derated read, into a register at its data pins
   * - template read
     - 1.43 ns for wire after the macro's derated read, into a register at its data pins, with the muxes after that register
   * - flop to SRAM
     - 8.0 - 1.05 lead - 0.97 enable setup - 0.3 = 5.7 ns before derate, for a register and wire
   * - weight loop
     - four stages, C1 to C4
   * - baseline loop
     - one register in C3, one cycle
   * - crossings and ``rst_n``
     - one period of the faster clock of each pair, 8.0 ns
   * - DDR output
     - 0.2 to 0.37 ns of pad rise and fall difference plus 5% derate on unshared paths, inside 1.5 ns
   * - ADC ports
     - 3.5 ns in, 10 ns period, against adc_clk at its pin
   * - command ports
     - 11 ns in, 2 ns hold, against host_clk at its pin
   * - host_ready, host_error
     - 8 ns output delay, so 12 ns clock to out
   * - readout
     - data and rd_valid within 1.5 ns of each rd_clk edge at the pins

The crossing bounds also hold at 103 MHz, where the faster clock of each pair
has a period of 9.708 ns, longer than the 8.0 ns bound.

Register paths
~~~~~~~~~~~~~~

In release 2.0 the paths into the weights were the tightest. Its worst path ran
from the error register ``error[9]`` to lane 3's ``weights[19]`` with
8.891 ns of data delay, 3.438 ns of launch and 3.183 ns of capture latency,
0.237 ns of common path credit and 0.394 ns of setup (runs/, push error ECO).
With the same clocks, 8.0 ns leaves that path
8.0 + 3.183 + 0.237 - 0.394 - 0.3 - 3.438 = 7.29 ns, so it must lose about
1.6 ns. The step size path from ``tap_step_c4[0]`` through the variable
shifts to ``weights[14]`` had 8.667 ns and is allowed about 7.1 ns, so it
must lose about 1.5 ns. Speeding up the error alone does nothing for it. Both
paths end in C4, which must keep the rule of the weight loop exactly
(Canceller and LMS loop).

The form of the update under Loop arithmetic takes both paths apart. In this
release the error reaches C4 from ``error_c4``, one register a tap, already
shifted by ``15 - mu``. C4 holds one tree of ten rows a tap, a 47-bit add and a
clamp at fixed bits, and ``mu`` reaches it only as the rounding bit. The
variable shift sits in C3, behind the saturation of ``e``, where the baseline
loop already has a shift by ``15 - kb``. The path from ``r`` into
``error_c4`` is therefore the baseline loop's path without its add and clamp,
and the baseline loop keeps its single register. C2 takes the prediction and
the residual in one carry network instead of two adds in a row.

SRAM reads and writes
~~~~~~~~~~~~~~~~~~~~~

The template macro reads in 6.51 ns from its clock pin at the slow corner, at
the 0.22 ns clock slew target and a light load, or 6.84 ns with the 5%
derate. Its clock pin is tapped 0.91 ns ahead of the flip-flops (Clock
trees), and the early derate on the flip-flops' longer branch takes about
0.04 ns of that lead. The read data therefore has 8.0 + 0.87 - 6.84 - 0.3 -
0.30 = 1.43 ns for wire and any gate in front of its register. Release 2.0
put a mode mux, a capture mux, a valid gate and a step mux (about 1.13 ns)
and the Booth recoding of ``t`` (about 0.4 ns) behind the template read,
which would miss by 0.1 ns before any wire. Release 3.1's two-port bin macro
read in 7.50 ns and left 0.50 ns in the same way.

Each macro's read data therefore goes into ``read_data_q``, a register that
sits at its data pins and takes the output directly, and every mux and gate
comes after that register. It keeps a word through bubbles on a gated clock
rather than through a mux, and every read is set up a cycle earlier to make
up for it. The template reads take their address from the capture FIFO's
next word, and the bin reads load the port registers in the cycle before
their step. ``read_data_q`` therefore shows each word's data in the cycles in
which a macro output used directly would show it (Template reads and writes,
Averager). Hold at the fast corner on these paths is met by the clock lead.
It must not be repaired with buffers on the read wires, which have no setup
margin to give.

The paths from flip-flops into the macros lose the lead instead. The
wrappers' control registers drive the macro pins through the test-mode gates
alone. The template address reaches those registers from ``next_valid`` and
``next_word`` through the sequencer's look-ahead. The part that starts at the
FIFO's entries is launched by ``adc_clk`` and is held to the crossing bound of
8.0 ns.

The bin macro's paths are budgeted from the kit's Liberty of
RM_IHPSG13_1P_1024x64_c2_bm_bist. At the slow corner we take each table at a
clock slew of 0.192 ns, the index just under the tree's 0.22 ns target, and a
pin slew of 0.1072 ns, for a register near the pins on a short wire. The read
is taken at 0.0100 pF on its later (rising) edge, 7.364 ns, and interpolated
to 0.22 ns of clock slew, 7.37 ns or 7.74 ns derated. At the fast corner we
take a clock slew of 0.112 ns and a pin slew of 0.0656 ns, and the read at
0.0100 pF on its earlier (falling) edge, 2.67 ns. The clock pin leads by the
macro's own data hold time at the tables' first entry, 1.05 ns slow and
0.41 ns fast, about the two-port macro's 1.03 and 0.40 ns. At the macro's
inputs the hold margins below leave out the launching register's
clock-to-output.

.. list-table:: Bin paths at 8.0 ns
   :header-rows: 1
   :widths: 28 38 34

   * - path
     - slow corner, setup
     - fast corner, hold
   * - macro clock pin to ``read_data_q``
     - 8.0 + 1.05 - 0.05 - 7.74 - 0.3 - 0.30 = 0.66 ns for wire
     - 2.67 - 0.41 - 0.05 = 2.21 ns over the register's hold
   * - ``read_data_q`` and the errors through the two 32-bit adders into
       ``bins_write_data``
     - register to register, about 6.8 ns for clock-to-output, one add and
       wire
     - an ordinary register path
   * - port registers to ``A_MEN``, ``A_WEN``, ``A_REN``
     - setup 0.36 ns at most, 8.0 - 1.05 - 0.36 - 0.3 = 6.29 ns before
       derate
     - hold 0.22 ns at most, 0.41 - 0.22 - 0.05 = +0.14 ns
   * - port registers to ``A_ADDR``
     - setup -0.67 ns, 7.32 ns before derate
     - hold 0.38 ns, -0.02 ns
   * - ``bins_write_data`` to ``A_DIN``
     - setup -0.79 ns, 7.44 ns before derate
     - hold 0.38 ns, -0.02 ns

The read keeps 0.16 ns more than release 3.1's two-port read. Each half of
the sum is one 32-bit add, like the averager's add of release 3.0, which had
+0.77 ns at placement (Stage delays at 8.0 ns). The enables' setup is the largest of
the inputs. At its worst entry in the tables (0.97 ns, at a clock slew of
0.008 ns and a pin slew of 0.5952 ns) the enables still have
8.0 - 1.05 - 0.97 - 0.3 = 5.7 ns before derate, the flop-to-SRAM budget of
the Timing table, so no slew in the tables can break it. The negative hold
margins on the address and data pins are covered by the clock-to-output of
the port registers and ``bins_write_data``, so those wires need no hold
buffers.

Stage delays at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~

The table gives the data arrival of each stage's worst path at the slow
corner, with ideal clocks, the 5% late derate and the 8.0 ns clock, and the
slack that leaves. ``make stage_delays`` (``scripts/stage_delays.tcl``)
times the frozen RTL's synthesized netlist without wires, and the placed
layout with wires estimated from the placement, before the clock tree and
routing. Ideal clocks give the SRAM reads no lead (Clock trees). The figures
are release 3.0's, from its frozen RTL and its placed layout ``layout-p5``.
The lane datapath is unchanged since then. The averager add is release 3.0's
single 32-bit add into its write data, and release 4.0's bin paths are
budgeted under SRAM reads and writes.

.. list-table:: Stage delays at 8.0 ns
   :header-rows: 1
   :widths: 18 42 20 20

   * - stage
     - content
     - synthesis, arrival and slack (ns)
     - placement, arrival and slack (ns)
   * - T
     - the capture FIFO's step and ``read_data_q`` through the capture and valid muxes into ``t[n]``
     - 1.69, +5.79
     - 6.20, +1.15
   * - C1
     - products ``w_i * t[n-i]``, 18 x 16 bits, the partner lane's sample included
     - 5.34, +2.14
     - 7.41, -0.06
   * - C2
     - inverted products, ``x`` and the constant in one carry network into ``r``
     - 5.27, +2.21
     - 7.02, +0.33
   * - C3 (error)
     - ``e = sat_16(r - round(b))`` into the error register
     - 2.49, +4.99
     - 6.03, +1.30
   * - C3 (scaled error)
     - ``r`` through the saturation of ``e`` and the shift by ``15 - mu`` into ``error_c4``
     - 3.41, +4.07
     - 6.60, +0.69
   * - C3 (baseline loop)
     - ``b`` through the update in the quiet window and back into ``b``
     - 5.34, +2.15
     - 6.76, +0.58
   * - C4 from e
     - ``error_c4`` through the rows, the add and the clamp into ``w_i``
     - 5.21, +2.29
     - 7.22, +0.12
   * - C4 from mu
     - the rounding bit into ``w_i``
     - 4.80, +2.69
     - 6.75, +0.58
   * - C4 from t
     - the Booth digits through the rows into ``w_i``
     - 5.35, +2.15
     - 7.23, +0.10
   * - C4 from w
     - ``w_i`` at scale 2^15 through the add and the clamp back into ``w_i``
     - 4.62, +2.88
     - 6.49, +0.84
   * - template read
     - template macro clock pin to ``read_data_q`` at its data pins
     - 6.70, +0.79
     - 6.74, +0.62
   * - averager add
     - release 3.0's bin value plus ``e`` into its write data
     - 4.83, +2.67
     - 6.59, +0.77
   * - header counters
     - the sequencer's 32-bit header counts
     - 4.67, +2.81
     - 5.82, +1.53

The routed layout, with the clock tree, met every path (runs/, first full
pass of release 3.0).

Module interfaces
-----------------

Signals between modules are in the core clock domain unless named otherwise.
A strobe is high for one ``core_clk`` cycle.

``capture_fifo`` gives the core ``word_valid`` and ``word[34:0]``
(``{mode, blank, push, adc_b, adc_a}``), both registered. ``word_valid`` is
high for one cycle for each word, and the core takes every word offered; that
cycle is a step. ``next_valid`` and ``next_word[34:0]`` are the inputs of those
two registers, so they show in each cycle the word of the next cycle's step.
They are not registered, and the core uses ``next_valid`` (as ``next_step``)
and the push and mode bits of ``next_word``.

``host_link`` gives the sequencer the pending settings (``cfg_mu``, ``cfg_kb``,
``cfg_quiet_start``, ``cfg_quiet_length``, the levels ``cfg_hold_taps`` and
``cfg_push_error``, and
``cfg_push_count``, 17 bits, 1 to 65,536), template words (strobe
``tmpl_write`` with ``tmpl_channel``, ``tmpl_mode``, ``tmpl_index[9:0]``,
``tmpl_data[15:0]``), and the strobes ``readout_request`` and
``packet_dropped``. The sequencer answers with the strobe ``readout_start``
and, valid with it, the four header counts ``header_averaged``,
``header_held_off``, ``header_ignored`` and ``header_dropped``. The readout
engine reads bins with the strobe ``bin_read``, ``bin_channel`` and
``bin_index[11:0]``; the core returns ``bin_data[31:0]`` with the strobe
``bin_data_valid`` exactly four cycles later, in order, at up to one read a
cycle. The engine gives the strobe ``readout_done`` after it has taken the last
bin. The levels ``run_complete`` and ``error_flag`` go back to the host link
for ``host_ready`` and ``host_error``. The host link also takes
``scan_out[3:0]`` for ``rd_data[3:0]`` in test mode; those four nets are driven
by tie cells in RTL and rewired to the chain ends by the scan stitch.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - wrapper
     - ports
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable`` in; ``gated_clk`` out (``sg13g2_slgcp_1``)
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select`` in; ``clk`` out, ``clk1`` when ``select`` is high
   * - ``sync_bit``
     - ``clk``, ``rst_n``, ``d`` in; ``q`` out; two stages
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``test_mode`` in; ``rst_sync_n`` out
   * - ``sram_template``
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``read``, ``write``, ``address[8:0]``, ``write_data[31:0]``, ``write_mask[31:0]`` in; ``read_data[31:0]`` out from ``read_data_q``, which shows a read three cycles after its request and keeps it until the next read
   * - ``sram_bins``
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``read``, ``write``, ``address[9:0]``, ``write_data[63:0]`` in, one access a cycle; ``read_data[63:0]`` out from ``read_data_q``, which shows a read two cycles after ``read`` and keeps it until the next read
