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

The chip is signed off flat at level ``tarawa_abc_125``, with ``core_clk`` at
8.0 ns. At about 30,000 cells a layout takes minutes, so we keep it flat and
get the regularity of a partition from the floorplan's strips instead. The tap
hold and the push error (the ``hold_taps`` and ``push_error`` settings of the
HOLD packet) are ordinary logic of this design. Release 1.1 added the tap hold
on release 1.0's layout and release 2.1 added the push error on release 2.0's,
and releases 1.0 to 2.1 build from their own commits. Release 3.1 is release
3.0 with clock gates that stop each lane unit while it has no work, at the same
pins, function and outline (Activity clock gates).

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

The ADC streams without pause, and the core is faster than the ADC (by 25% at
125 MHz and 3% at 103 MHz), so the capture FIFO runs nearly empty. It hands the
core one word in 4 of every 5 cycles at 125 MHz and in about 33 of every 34 at
103 MHz. The core datapath steps once for each word: a cycle without a word
(a bubble) holds every pipeline register. We step on words rather than carry a
valid bit through a free-running pipeline because with a valid bit the LMS
loop's delay, counted in samples, would depend on where the bubbles fall,
which depends on the phase between two asynchronous clocks. Two runs over the
same ADC data would then adapt to different weights, and no model could
predict the spectra bit for bit (finding R15 of the design review).

The sequencer's word facts move on every word, inside a record or not, so a
record's last results leave the pipeline within eight words after its last
word. A stopped ``adc_clk`` leaves them in the pipeline until it runs again.
Each lane unit takes only the steps of the words that it works on, and holds
its registers on a gated clock for the rest (Activity clock gates). The
registers around the SRAM reads are the exception. The read data registers at
the SRAMs load in the cycle after each read, and the registers that set up the
reads load in the cycle before a step (Template reads and writes, Averager).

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

Bin ``b`` of channel ``c`` lives in SRAM ``bins_<c><l>_<h>`` at address
``k mod 1024``, where ``l = b mod 2`` and the half ``h = k div 1024``. Each lane
reads its bin on port A, adds ``e`` and writes the sum on port B three steps
after the read. On the first averaged record of a run the lane writes ``e``
without reading.

Port A's registers (``bins_read`` and ``bins_read_address``) load in the cycle
before each step, when ``next_valid`` is high, with the word that C1 will hold
just before that step. The read lasts one cycle, so the macro reads each word
once, at the edge that ends the step. The macro output goes straight into
``read_data_q`` in the wrapper, which loads in the cycle after the read and
keeps the word through bubbles. The lane's half mux follows that register. It
is selected by ``half_last``, which follows ``read_half`` two cycles late, and
``read_half`` keeps the half of the last read until port A loads again.
``read_data_q`` shows the bin from the second cycle after the read's step
until the cycle after the next step. The lane keeps the data of that last
cycle, and its bin value register takes it at the step after, straight or
from the capture register after a bubble. The sum is written on port B one
step later.

Port B writes in the cycle after a step. Port A then holds the word three
words further on in the record, or four when another step follows at once,
because port A has then already loaded for that step, and it reads only if
that cycle is a step. Within a record every word has a new address, and the
two halves are different macros, so port A and port B never address the same
word in one cycle. ``sram_bins`` asserts this in simulation and the reference
model flags it.

The readout engine reads the bins on port A while the averager writes
nothing. A readout read loads port A's registers for one cycle, ahead of any
averaging read. Its data passes the macro, ``read_data_q`` and the half mux
into the core's readout register, and reaches ``bin_data`` four cycles after
``bin_read``.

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
     - an averaged record is in positions 1 to 5 or its last write is
       pending
     - ``busy``

The flags may stay high a word longer than the unit needs, which only lets
the unit load as release 3.0 did. The canceller thus steps from a record's
first word in the capture FIFO's output register until its last word has
left C3, the LMS update while a word that adapts is in its pipeline up to the
last weight write, and the averager from the read setup of an averaged
record's first word until its last write has gone. The readout's reads open
the averager's port A on their own (below).

Gates
~~~~~

Every gate is a ``clock_gate`` with ``scan_en`` on its test enable, and its
enable also holds ``~rst_n``, so that a clock edge clears its registers even
where the reset net has no falling edge, as in simulation from a random
start. Registers per lane are counted for lane A0, which has 620 with its two
bin read data registers (lane A1 has 604, without ``partner_previous``).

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
   * - averager ``u_port_a_gate``
     - ``averager_next_step | readout_read | (|bins_read)``
     - ``bins_read``, ``bins_read_address``, ``read_half``
     - 13
   * - averager ``u_capture_gate``
     - ``averager_step | step_last | (|bins_write)``
     - ``step_last``, ``captured``, ``bins_write``
     - 35
   * - averager ``u_bin_gate``
     - ``averager_step``
     - ``bin_value``
     - 32
   * - averager ``u_port_b_gate``
     - ``averager_step & average_write``
     - ``bins_write_address``, ``bins_write_data``
     - 42
   * - ``u_read_data_gate`` in each ``sram_bins``
     - ``read_taken``, the macro read at the last edge
     - ``read_data_q``
     - 2 x 32

Four registers of a lane run on the ungated clock: ``half_last`` and the two
wrappers' ``read_taken``. So 616 of lane A0's 620 flip-flops sit behind a
gate, 549 of them behind the new ones. The canceller's two new gates hold 30%
of the lane's flip-flops, the LMS update's 28%, the averager's four 20% and
the bin read data gates 10%.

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
well, but their block is left as it is. In all the chip has 82 clock gates
(38 in release 3.0) and 4,520 flip-flops (4,501): ``record_at``, the three
flags, ``read_taken`` in the 12 wrappers and ``read_half`` in each lane are
new, and the averager's ``readout_owner`` is gone.

Why the pins do not change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gated register loads at some of the edges at which it loaded in release
3.0. For each unit we show that every value that a pin or a kept register
(the weights, the baseline and the bins) can read was loaded at an edge where
the gate is open, from inputs that are the same as in release 3.0.

Canceller. A record word passes from the capture FIFO's output register into
``code_read`` and on to ``error`` in six steps, and ``canceller_active`` is
high at all six. Everything that the word's error, the baseline update and
the LMS update read was loaded at those steps, or is a kept register. The
canceller's first step of a record is that of its first word. At that step
and the next, ``own_current`` loads the samples of the two words before the
record, which are 0 because they lie outside the record or past word 511. So
the partner's previous sample, which lane 0 takes at the end of the first
word's stage T, is 0 as in release 3.0. After the last word has left C3, each
register keeps the value of a record word or of a word just after it. Port B
reads ``error`` at the next step, when it still holds the last word's error,
and the next record overwrites the rest before it reads them. The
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

Averager. Port A loads in the cycle before a step, which can be a bubble.
A gate on the step would leave port A at word ``k + 1`` when ``k + 2`` steps
after a bubble, and the lane would add ``e(k + 2)`` into another bin, so the
port A gate opens on ``averager_next_step``. A read lasts one cycle: port A
clears ``bins_read`` in the next cycle unless it loads again, and the gate
stays open while ``bins_read`` is set. ``read_data_q`` loads in the cycle
after each read, and since the macro's output holds between reads, it shows
in every cycle what release 3.0's register showed, where the macro read the
same word again in every bubble. ``half_last`` follows ``read_half``, which
holds the half of the last read through the bubbles as ``bins_read[1]`` did.
The capture register and ``step_last`` follow the same rule as stage T's, and
``bin_value`` loads at every averager step, so the bin value of each averaged
word is taken from its own read. Port B's strobe clears in the cycle after
its step, and ``u_capture_gate`` stays open until it has. The readout's reads
open port A through ``readout_read`` and clear through ``bins_read``, as
before, and never meet averaging reads, because a readout starts only once
the sequencer is no longer busy.

Readout and template words. Each of these registers loads only under the
condition that its gate now takes, so it holds exactly what it held in
release 3.0.

Operand isolation
~~~~~~~~~~~~~~~~~

The canceller's error moves with every word of every record, so the averager
takes it into its port B adder only while ``average_write`` is set, and the
32-bit adder is still in records that are not averaged. The canceller's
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
``step_last``, ``bins_read``, ``bins_write``, ``read_taken``,
``readout_pending[2]``, ``bin_data_valid``, ``readout_start``, the readout
state and the command FIFO's output register, with an AND, an OR or a small
compare behind it. The port A gate also takes ``next_step``, which the
capture FIFO forms by comparing its pointer registers, and ``readout_read``,
which is ``bin_read`` and the lane decode. A gate near its group's root sees
the clock up to about 2 ns before its flip-flops, so each enable is budgeted
at the slow corner with that lead, and the gate is placed where the budget
holds.

The read data gates sit at their macro's own clock tap, so the macro and its
read data register still part where release 3.0 has them. A gate higher in
the tree would add early derate on the register's branch and late derate on
the macro's, about 0.15 ns, and leave about 0.40 ns after the two-port read
instead of 0.50 ns (SRAM reads). The tree builder takes each gate as the root
of its group, so the tree below a closed gate stops. Insertion stays within
3.5 ns and skew within 0.6 ns with the gates in, for each domain and each
gated group.

Shift mode, the four scan chains and their number are kept. The new
flip-flops are scan flip-flops stitched like the others, and every new gate
passes the clock while ``scan_en`` is high.

Showing that nothing changed at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench runs on release 3.1 as it did on release 3.0. Beside it, two
checks compare release 3.1 with release 3.0 directly. A simulation runs both
chips side by side on random traffic (``make release_compare``), and a proof
for each lane unit shows that no value a gate freezes is ever read
(``make gating_proofs``).

The comparison reads release 3.0's RTL from commit 91acc42 with every module
name suffixed ``_r30`` and puts its top beside release 3.1's, on the same
input pins. Every output pin (``rd_clk``, ``rd_valid``, ``rd_data``,
``host_ready`` and ``host_error``) is compared in the middle of each
``host_clk`` phase and each ``core_clk`` cycle, and 1 ps after any change on
either side, from the first rise of ``rst_n`` on. The first difference stops
the run with an error that names the pin, the time and both values.

Both chips start from the simulator's two-state random state with one seed.
The simulator draws each instance on its own, so at time 0 the testbench
copies release 3.0's draw into release 3.1 for every register and memory
word that both hold under the same name and width: 372 registers and the
words of all 12 macros. Release 3.1's new registers (``read_taken`` in each
SRAM wrapper, ``read_half`` in each lane, ``record_at`` and the three
activity flags) keep their own draw, and release 3.0's ``readout_owner`` has
no counterpart. So the two chips start the same in every register that both
have.

The traffic is random by seed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - input
     - traffic
   * - ADC words
     - records of 2,048 words, about 40% of them blank, of either mode, with
       codes around 128 and noise of 0 to 127 codes, and a push inside one
       record in four. Between two records come 0 to 11 idle words, offsets
       not yet covered first, or 12 to 400.
   * - ``adc_clk``
     - 10 ns, with stretches of half a core period to one and a half aimed
       at words that still lack a bubble, and a few random stretches and
       pauses of up to 50 ns
   * - packets
     - STEP, QUIET, COUNT (N mostly 1 to 25), HOLD with random payload bits,
       runs of 4 to 32 TEMPLATE words, bad packets, and a READOUT every 0.4
       to 1.0 ms and at random
   * - resets
     - every 0.2 to 0.5 ms, inside a record, with ``rst_n`` low for 40 ns. In
       turn all three domains together, and each domain alone with its clock
       stopped before ``rst_n`` falls and restarted up to 0.3 us after it
       rises

Bubbles decide what a gate on the step alone gets wrong (Why the pins do not
change, and the design review's P1). The capture path holds each word for
three ``adc_clk`` edges before the FIFO takes it, so a stretch before word
``w + 4`` delays the write of word ``w + 1`` and puts a bubble right after the
step of word ``w``. The testbench counts, on release 3.0's own signals, every
bubble that follows two steps in a row, by record word. A run goes on until
every item below is covered and at least 2 ms have passed, and fails if that
has not happened by 12 ms.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - required
   * - records
     - blank with the tap hold off and on, and averaged with it off and on,
       each back to back (the push on the word after word 2,047) and apart
       (12 idle words or more), and normal records that are not averaged
   * - drains
     - a record start 0 to 11 words after the last word of a blank record
       with the hold off, one with it on, an averaged record and a record
       that is not averaged
   * - bubbles
     - after two steps, after each template word 0 to 511 and after each word
       0 to 2,047 of an averaged record
   * - resets
     - each of the four kinds inside a record
   * - others
     - a whole readout, the first record of a run, a packet of each kind, a
       bad packet and a push inside a record

``make release_compare`` runs seeds 1 to 4 at 8.0 ns and at 9.708 ns, four
runs at a time, in about 4 minutes. At 9.708 ns the core has a bubble in only
about one cycle in 34, so there the aimed stretches give nearly all of them.

Each proof holds one unit of release 3.0 and of release 3.1, each behind its
own record sequencer, on the same inputs: lane 0's averager with its two bin
wrappers, lanes 0 and 1 of the canceller with the template wrappers of both
modes, and lanes 0 and 1 of the LMS update. Release 3.1's unit takes the
qualified steps that ``tarawa_core`` forms. The macros' outputs are modelled
for both releases together. A read of the word that the output already
holds, with no write to it since, returns it again, and any other read
returns a free word, which release 3.1 shares with release 3.0 when both read
the same word in the same cycle. The clock gates become enables, so each
solver step is a ``core_clk`` cycle, and SBY proves the statements with
smtbmc and z3 by k-induction of depth 8. The proofs assume:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - assumption
     - from
   * - the core domain's reset is low over the first clock edge
     - Resets (interface)
   * - ``step``, ``word_push`` and ``word_mode`` equal ``next_step`` and
       ``next_word``'s bits of the cycle before, and all are 0 in reset
     - the capture FIFO's output register (Capture FIFO)
   * - bin reads come only in the readout state
     - the readout engine reads between ``readout_start`` and
       ``readout_done``, and a readout starts only when no averaged word is
       in the pipeline
   * - both releases power up with the same macro outputs, read data
       registers and macro control registers, which take no reset before the
       first edge
     - the same start as in the comparison
   * - the weights are the same at every edge (canceller), the taps and a
       record word's error in C3 are (LMS update), and an averaged word's
       error is (averager)
     - the other proofs
   * - release 3.1's products and new weights equal release 3.0's wherever
       their operands do, since the proofs cut them
     - each is a function of its operands alone

``scan_en`` and ``test_mode`` are low. Every other input is free in every
cycle: the settings, template words, readout requests and their end, pushes,
bubbles, later resets and the sample codes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - unit
     - proved for every cycle after the first reset edge
   * - canceller
     - the taps, the partner's sample, the products and the baselines are
       equal. A record word's codes, residual, ``kb`` and ``error_next`` are
       equal in every position that it holds, and its ``error`` in C3's
       register
   * - LMS update
     - the weights are equal
   * - averager
     - port B's strobe is equal, and its address and data whenever it
       writes. The readout data are equal wherever the core takes them, and
       no cycle reads and writes one bin word

With the statements, each proof holds facts that make them inductive: both
sequencers hold the same registers, the activity flags follow release 3.0's
state, word indexes follow each other down the pipeline, the taps are zero
outside template words, and port A and the capture registers hold the words
that the pipeline says. Each also runs on both sequencers with records of
eight words, where the controls look for counterexamples.

Each check is seen to fail on a wrong gate enable.
``make release_compare_controls`` applies each patch of
``tests/release_compare/controls`` to a copy of ``rtl/`` (stage T's capture
gate without ``step_last``, port A's gate on the step, the canceller's flag
without the look-ahead) and passes only if every run ends in a pin
difference. ``make gating_proof_controls`` applies each patch of
``formal/gating/controls`` (the first two, and the LMS update's flag without
stage T) and passes only if its unit's proof fails on full records and ends
in a counterexample of a statement on records of eight words.

Neither check covers test mode, scan shift or the netlist. The comparison
runs the RTL with zero delays and with edges of different clocks never
meeting, so clock gate timing and glitches are left to sign-off's timing and
equivalence. It covers only what the random traffic reached, which the
counts above report. The proofs cover lanes 0 and 1 of channel A, whose
modules channel B repeats on its own data, and release 3.1's qualified steps
as the harness forms them from ``tarawa_core``. The gates of the readout
and the template words (header words, template word, return data and
``bin_data``) are in the comparison alone.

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
     - core domain, all 12 SRAMs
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
   * - ``bins_a0_0`` to ``bins_b1_1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - bins by channel, lane and half

The names are those of the wrapper instances, and the macro inside each is
``u_macro``. Access at the slow corner is about 7.5 ns (two-port) and 6.5 ns
(single-port) of the 8.0 ns period, so the data out goes straight into a
register at the macro's data pins (Timing). That register is ``read_data_q``
in each wrapper. It has no reset and no mux in front, and loads through the
wrapper's clock gate ``u_read_data_gate`` in the cycle after each read, and
every read is set up a cycle early to make up for it (Template reads and
writes, Averager). The macro's output holds between reads (a write leaves it
as it was), so the register shows in every cycle what it would show if it
loaded in every cycle. BIST inputs are tied off,
``A_DLY`` and ``B_DLY`` are tied to 1, and the bit masks are all ones except
for template half-word writes.
The wrappers hold the memory enables low while ``test_mode`` is high. All
signal pins of both macros are on Metal2 along one long edge.

Floorplan
---------

Macro area is 8 x 264,167 + 4 x 79,720 = 2.432 mm2. With about 0.55 mm2 of
cells, 52% utilization gives a core of 5.74 mm2, about 2,395 um square. The
ring needs 320 um a side (seal ring offset 70, bond pad 70, I/O cell 180) and
about 50 um for the core ring, so the die is about 3,135 um square. Twenty
80 um pads a side fill 1,600 of the 2,495 um between the corners.

At RTL freeze the outline was derived again from the routed layout, which held
624,965 um2 of standard cells (tree, repair and hold buffers included) and the
2,432,218 um2 of SRAMs. At 52% that needs 5.88 mm2, so the core is now 2,430 um
square and the die 3,170 um. The extra 35 um goes to the west strip, because
the macros are placed from the east and north edges. The routed layout on that
outline reads 51.8% (RTL freeze record in runs/).

The 125 MHz grade has more logic (the exact LMS form, the SRAM read registers
and a faster tree), so its outline was derived once more at its RTL freeze.
``make outline`` takes the standard-cell area of a routed layout of the frozen
RTL and sizes the core so that it fills 52% of the rows, which gave a core of
2,480 um and a die of 3,220 um. The extra 50 um again goes to the west strip,
and the pads keep their order and sides with the pitch following the die.
The utilization check holds the routed layout between 51.5 and 52.0%.

.. code-block:: text

                north: adc_b port registers, adc_clk trunk
       +----+-----------------------------------------------+
       |port| tmpl_b pair   | bins_b0_0 R0  | bins_b1_0 R0  | e
     w |regs| canceller B ->| averager B channel  ->        | a  host link,
     e |    | lms B         | bins_b0_1 MX  | bins_b1_1 MX  | s  readout,
     s |FIFO|---------------+---------------+---------------| t  DDR out
     t |    | tmpl_a pair   | bins_a0_1 R0  | bins_a1_1 R0  |
       |    | canceller A ->| averager A channel  ->        |
       |    | lms A         | bins_a0_0 MX  | bins_a1_0 MX  |
       +----+-----------------------------------------------+
            south: core_clk entry, sequencer, reset and test control

The bins form a block of two columns and four rows in the north-east of the
core. Rows face each other in pairs, so that each averager channel (about
150 um) has the pin edges of the four macros of one channel on both sides, lane
0 on the left and lane 1 on the right. A 100 um channel between the two columns
carries the ``core_clk`` trunk and its buffers. The short macro edges carry no
pins, so they get no halo in that channel.

Across the core the widths add up as west strip 629, halo 40, macro 685.49,
channel 100, macro 685.49, halo 40 and east strip 250, which is 2,430 um. Up
the core, four macros (1,541.5 um), two averager channels (300), the
back-to-back gap (40) and the outer halos (80) leave about 465 um for the north
strip (about 130) and the south strip (about 335). Signal routing over a macro
is only possible on Metal5, which runs horizontally, so nothing crosses a row
vertically. The west strip holds the port registers of channel A at their pads,
the capture FIFO, and per channel the template pair, canceller and LMS update,
at the west mouth of its averager channel. A template macro with its
halos takes 497 um of the strip's 629.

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
   of 500 um, one island a pitch: the two averager channels, the column
   channel beside each bins row and the mouth between each template pair;
2. a staggered grid of that pitch over the rest of the core, alternate lines
   offset by half a pitch;
3. the row points farthest from any island, one at a time, until the reach
   meets the aim of 300 um or the budget of 44 islands is spent;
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

Release 1.0 routed at 51.85% utilization, layouts vary by about 0.07 point,
and the tap hold adds about 150 um2, which leaves about 5,500 um2 under the
52% that fixed the outline. 42 islands take 5,334 um2, and the 44 of the
125 MHz grade take 5,588 um2. The reach is measured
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

Each edge has 20 pad slots. Inputs use ``sg13g2_IOPadIn`` and outputs the 30 mA
pad. The order is listed from the corner named.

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
delay, which we take from the Liberty hold time of its data pins (two-port
1.03 ns slow and 0.40 ns fast, single-port 0.91 and 0.36 ns). That keeps skew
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
output muxes sit on one ``host_clk`` buffer, next to their pads, with
``rd_clk`` in the middle of the readout pads. ``rd_clk`` takes only the 50 ps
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
   * - two-port read
     - 0.50 ns for wire after the macro's derated read, into a register at its data pins
   * - single-port read
     - 1.43 ns for wire after the macro's derated read, into a register at its data pins, with the muxes after that register
   * - flop to SRAM
     - 8.0 - 1.03 lead - 0.97 enable setup - 0.3 = 5.7 ns before derate, for a register and wire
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

SRAM reads
~~~~~~~~~~

The two-port macro reads in 7.50 ns from its clock pin at the slow corner, at
the 0.22 ns clock slew target and a light load, or 7.88 ns with the 5% derate.
Its clock pin is tapped 1.03 ns ahead of the flip-flops (Clock trees), and
the early derate on the flip-flops' longer branch takes about 0.05 ns of that
lead. The read data therefore has 8.0 + 0.98 - 7.88 - 0.3 - 0.30 = 0.50 ns
for wire and any gate in front of its register. The single-port macro reads in
6.51 ns, 6.84 ns derated, with a lead of 0.91 ns, which leaves 8.0 + 0.87 -
6.84 - 0.3 - 0.30 = 1.43 ns. Release 2.0 put a mode mux, a capture mux, a valid
gate and a step mux (about 1.13 ns) and the Booth recoding of ``t`` (about
0.4 ns) behind the template read, which would miss by 0.1 ns before any wire.

Each macro's read data therefore goes into ``read_data_q``, a register that
sits at its data pins and takes the output directly, and every mux and gate
comes after that register. It keeps a word through bubbles on a gated clock
rather than through a mux, and every read is set up a cycle earlier to make
up for it. The template reads take their address from the capture FIFO's
next word, and the bin reads load port A's
registers in the cycle before their step. ``read_data_q`` therefore shows each
word's data in the cycles in which a macro output used directly would show it
(Template reads and writes, Averager). Hold at the fast corner on
these paths is met by the clock lead. It must not be repaired with buffers on
the read wires, which have no setup margin to give.

The paths from flip-flops into the macros lose the lead instead, and have
5.7 ns before derate for a register and wire. The wrappers' control registers
drive the macro pins directly. The template address reaches those registers
from ``next_valid`` and ``next_word`` through the sequencer's look-ahead. The
part that starts at the FIFO's entries is launched by ``adc_clk`` and is held
to the crossing bound of 8.0 ns.

Stage delays at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~

The table gives the data arrival of each stage's worst path at the slow
corner, with ideal clocks, the 5% late derate and the 8.0 ns clock, and the
slack that leaves. ``make stage_delays`` (``scripts/stage_delays.tcl``)
times the frozen RTL's synthesized netlist without wires, and the placed
layout ``layout-p5`` with wires estimated from the placement, before the
clock tree and routing. Ideal clocks give the SRAM reads no lead, so the 2P
read's negative slack at placement is the 1.03 ns that the macro's early
clock gives back (Clock trees).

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
   * - 2P read
     - bin macro clock pin to ``read_data_q`` at its data pins
     - 7.78, -0.28
     - 7.81, -0.45
   * - 1P read
     - template macro clock pin to ``read_data_q`` at its data pins
     - 6.70, +0.79
     - 6.74, +0.62
   * - averager add
     - bin value plus ``e`` into port B's write data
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
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, port A ``read``, ``read_address[9:0]``, port B ``write``, ``write_address[9:0]``, ``write_data[31:0]`` in; ``read_data[31:0]`` out from ``read_data_q``, which shows a read two cycles after ``read`` and keeps it until the next read
