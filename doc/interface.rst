tarawa-abc interface
====================

This document gives everything that is seen at the pins of tarawa-abc: the
ports, the command packets and the settings they write, the readout stream, the
averaging run states, the resets, and what happens wherever two requests meet
on one address or resource. The testbench and the reference model are written
from it. Numbers are decimal unless written as ``0x..``.

Ports
-----

All signal pads are 3.3 V I/O cells. Inputs use ``sg13g2_IOPadIn`` and outputs
the 30 mA output pad. Every output drives 10 pF on the board.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 125 MHz (8.0 ns) or 103 MHz (9.708 ns) by grade
   * - ``adc_clk``
     - in
     - 1
     - 
     - ADC forwarded clock, 100 MHz
   * - ``adc_a``
     - in
     - 16
     - adc_clk
     - channel A (high gain), ``[7:0]`` lane 0 sample, ``[15:8]`` lane 1 sample
   * - ``adc_b``
     - in
     - 16
     - adc_clk
     - channel B (low gain), same layout
   * - ``adc_push``
     - in
     - 1
     - adc_clk
     - pulser push, starts a record at this word
   * - ``adc_blank``
     - in
     - 1
     - adc_clk
     - ion gate closed, read with the push
   * - ``adc_mode``
     - in
     - 1
     - adc_clk
     - extraction mode (0 or 1), read with the push
   * - ``host_clk``
     - in
     - 1
     - 
     - host clock, 50 MHz (20 ns)
   * - ``cmd_frame``
     - in
     - 1
     - host_clk
     - high for each nibble of a packet
   * - ``cmd_data``
     - in
     - 4
     - host_clk
     - command nibble; scan inputs of chains 0 to 3 in test mode
   * - ``rd_clk``
     - out
     - 1
     - host_clk
     - forwarded readout clock, a copy of host_clk
   * - ``rd_valid``
     - out
     - 1
     - rd_clk, both edges
     - high for each readout byte
   * - ``rd_data``
     - out
     - 8
     - rd_clk, both edges
     - readout byte; ``[3:0]`` are the scan outputs in test mode
   * - ``host_ready``
     - out
     - 1
     - host_clk
     - a complete spectrum waits for readout
   * - ``host_error``
     - out
     - 1
     - host_clk
     - a packet or template word was dropped, or with ``push_error`` = 1 a push was ignored, since the last readout started
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - scan shift enable, low in functional use
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, low in functional use

The ADC bus and the three push flags are sampled on the rising edge of
``adc_clk`` (3.5 ns maximum and 1.0 ns minimum input delay at the pins). The
sample code is unsigned, 128 being zero signal. The command inputs are sampled
on the rising edge of ``host_clk`` (11 ns maximum, 2 ns minimum input delay).
``host_ready`` and ``host_error`` leave registers on ``host_clk`` and are valid
12 ns after its rising edge. Each follows a core register through a two-flop
synchronizer, 40 to 60 ns behind it, and changes within 5 ``host_clk`` cycles
of the core event that sets or clears it. A synchronizer bit that settles a
cycle late can add one ``host_clk`` cycle.

Each input clock must be within 100 ppm of its nominal frequency. ``adc_clk``
may stop and restart at any time. The last three words sampled before a stop
and a record's last results then wait until it runs again. Outside a reset,
``host_clk`` may stop only between packets while no readout is requested or
streaming. Clocks stopped over ``rst_n`` are described under `Resets`_.

The chip comes in two ``core_clk`` grades, 125 MHz (8.0 ns) and 103 MHz
(9.708 ns). The ADC, host and readout timing, the throughput of 400 MS/s and
the readout time are the same at both. At either grade the core takes one word
from the capture FIFO for each ``adc_clk`` cycle, and at 125 MHz it simply has
more cycles without a word. Every rule in this document holds at both
grades. Where a figure depends on the ``core_clk`` period, both are given.

Sample order
~~~~~~~~~~~~

A record is 4,096 samples per channel, two per ``adc_clk`` edge. Sample
``n = 2k + l`` of a record arrives on lane ``l`` of the ``k``-th word of the
record, where ``k`` counts from 0 at the word that carries the push. Lane 0 is
the low byte of the channel's bus.

Command packets
---------------

The host sends packets as nibbles on ``cmd_data``, one on every rising edge of
``host_clk`` while ``cmd_frame`` is high. A packet is exactly the nibbles of
one high period of ``cmd_frame``: an opcode nibble, the payload, and a check
nibble. ``cmd_frame`` must be low for at least one ``host_clk`` cycle between
packets. Fields are sent most significant nibble first. The check nibble is the
XOR of the opcode and every payload nibble.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 66

   * - opcode
     - packet
     - nibbles
     - payload
   * - ``0x1``
     - STEP
     - 4
     - ``mu[3:0]``, ``kb[3:0]``
   * - ``0x2``
     - QUIET
     - 8
     - ``quiet_start[11:0]``, ``quiet_length[11:0]``
   * - ``0x3``
     - COUNT
     - 6
     - ``count_minus_one[15:0]``, so N = value + 1 (1 to 65,536)
   * - ``0x4``
     - TEMPLATE
     - 9
     - ``{channel, mode, index[9:0]}`` (12 bits), ``value[15:0]``; channel 0 is A
   * - ``0x5``
     - READOUT
     - 2
     - none
   * - ``0x6``
     - HOLD
     - 3
     - one nibble: bit 0 is ``hold_taps``, bit 1 is ``push_error``, bits 3 and 2 are reserved, sent as 0 and ignored

For example, STEP with ``mu = 12`` and ``kb = 9`` is the nibble sequence
``1 C 9 4`` (``1 ^ C ^ 9 = 4``). Every HOLD packet writes both of its settings.
HOLD with ``hold_taps = 1`` and ``push_error = 0`` is ``6 1 7``, with both 0 it
is ``6 0 6``, and with ``push_error = 1`` and ``hold_taps = 0`` it is ``6 2 4``.
A HOLD packet with reserved bits set is taken, and only bits 0 and 1 count (the
check nibble covers all four bits as sent).

Opcode ``0x6`` came with release 1.1, and releases before 1.1 drop it as an
unknown opcode. Bit 1 came with release 2.1. Releases before 2.1 ignore it as a
reserved bit, so a host that sends it as 0 sees the same chip in every release
from 1.1 on.

A packet is dropped, counted in the header's dropped count, and sets
``host_error`` when its opcode is not in the table (``0x0`` or ``0x7`` to
``0xF``), when ``cmd_frame`` falls before or after the opcode's length, or when
its check nibble is wrong. A dropped packet changes no setting. A frame of ten
or more nibbles is too long for every opcode, and each bad frame counts once,
whatever its faults. A frame that is already high when the host domain leaves
reset is taken as a packet starting at that nibble, so it is normally dropped
and counted. Packets take effect in the order they were sent. Back-to-back
packets with one idle cycle between them are never lost: the command FIFO into
the core takes a packet in every ``host_clk`` cycle and the core empties it
faster.

Settings
--------

The settings are written by packets, hold their value until written again, and
return to their reset values on ``rst_n``. A setting written while a record is
in progress applies from the next record that starts, and the push count from
the next averaging run (see `Averaging runs`_). ``push_error`` is the exception.
It is not a record setting and applies at once, to every push that the core
takes from the cycle in which its HOLD packet leaves the command FIFO.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - setting
     - bits
     - reset value
     - meaning
   * - ``mu``
     - 4
     - 15
     - tap step: the tap update is shifted right by ``mu``
   * - ``kb``
     - 4
     - 15
     - baseline step: the baseline moves by ``e * 2^-kb`` a sample
   * - ``quiet_start``
     - 12
     - 0
     - first record word ``k`` of the quiet window
   * - ``quiet_length``
     - 12
     - 0
     - number of record words in the quiet window (0: no baseline update)
   * - push count N
     - 17
     - 16
     - averaged records in one run, 1 to 65,536
   * - ``hold_taps``
     - 1
     - 0
     - 1: a blank record that starts while it is 1 applies none of its samples' weight updates; 0: blank records adapt the weights
   * - ``push_error``
     - 1
     - 0
     - 1: a push ignored inside a record sets ``host_error`` as a dropped packet does, and is still counted in header word 2; 0: it is only counted

The hold lets the host keep a trained set of taps through an acquisition in
which blank records may not be clean (a leaking ion gate), and resume
adaptation later without a reset, which would clear the weights and make the
templates undefined. The baseline needs no such switch, because a quiet window
of length 0 already stops it.

The quiet window of a record holds the words ``k`` with
``quiet_start <= k < quiet_start + quiet_length`` and ``k <= 2047``, on every
lane of both channels.

Templates
~~~~~~~~~

There is one template for each channel and mode, 1,024 signed 16-bit samples
``t[0..1023]`` with 8 fraction bits (the scale of the sample ``x`` below). A
TEMPLATE packet writes one sample. A record uses the template of its channel
and of the mode given with its push. Samples 1,024 to 4,095 of a record have
``t = 0``, and so does ``t[n]`` for ``n < 0``.

Template contents are undefined after power-up and after every reset, so the
host must load every template that a record will use after each reset and
after each scan test. The reference model treats them so.

Canceller and averager
----------------------

Every record goes through the canceller of each of the four lanes (A0, A1, B0,
B1), whatever the averager does. For sample ``n`` of lane ``l`` with ADC code
``c``, with ``>>`` the arithmetic right shift (rounding towards minus infinity)
and ``sat_w`` saturation to a ``w``-bit signed range:

.. code-block:: text

   x  = (c - 128) * 256                                   16 bits, 8 fraction bits
   P  = sum over i = 0 .. TAPS-1 of  w_i * t[n-i]         w_i: 18 bits, 16 fraction bits
   p  = (P + 2^15) >> 16
   r  = x - p
   e  = sat_16(r - ((b + 2^14) >> 15))                    b: 31 bits, 23 fraction bits
   b' = sat_31(b + e * 2^(15-kb))                         only inside the quiet window
   g_i = (e * t[n-i] + R) >> mu,  R = 2^(mu-1), or 0 when mu = 0
   w_i' = sat_18(w_i + g_i)                               only in blank records that started with hold_taps = 0

``TAPS`` is 2 in this chip. The baseline ``b`` and the weights ``w_i`` belong to
each lane, start at 0 after reset, and carry over from record to record.
Settings (``mu``, ``kb``, the quiet window, ``hold_taps``) are those in force
when the record started. A blank record that started with ``hold_taps = 0`` is
an adapting record, and one that started with ``hold_taps = 1`` is a held
record.

The pipeline steps once for each word that leaves the capture FIFO, so the
results do not depend on where the FIFO's bubbles fall. The baseline that
corrects a sample holds the updates of every earlier sample of its lane. An
update belongs to the record of the sample that produced it. The weights that
predict the sample of word ``s`` (counting every word the FIFO delivers, inside
a record or not) hold the updates of the samples of words ``s - 4`` and earlier
that belong to adapting records, and none of later ones. At a record boundary,
therefore:

- the updates of the last four words (2,044 to 2,047) of an adapting record
  reach only the first words of the next record, whether that record is held
  or not;
- a held record's samples change no weight, neither within the record nor in
  the first words of the record that follows it.

With 1,024-sample templates both taps of every lane see ``t = 0`` from record
word 513 on, so those last four updates are ``(e * 0 + R) >> mu = 0``. For the
same reason, applying the hold where the update is written rather than where
the sample enters would give the same pins in this chip (see the design
review, E1). The hold is applied at the sample all the same, so that the rule
holds for any template length.

An averaged record adds ``e`` of sample ``n`` of channel ``ch``, sign-extended,
into bin ``n`` of that channel (32 bits, two's complement). The first averaged
record of a run writes ``e`` into the bin instead, so a bin never holds data
from before its run. With at most 65,536 records of 16-bit ``e``, a bin can't
overflow.

Averaging runs
--------------

The averager is in one of four run states. Only normal records (``blank = 0``)
are averaged. Blank records adapt the weights unless they started with
``hold_taps = 1``, and are never averaged or counted in the header. A held
blank record is handled by the averager exactly as any blank record, so the
run states, the header and the readout do not depend on ``hold_taps``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - state
     - entered by
     - a normal record that starts in it
   * - armed
     - reset, or the end of a readout
     - is averaged and overwrites the bins; N is latched; the run is running
   * - running
     - the first averaged record
     - is averaged if fewer than N records of the run have started, else counted as not averaged
   * - complete
     - the last write of the N-th record of the run
     - is counted as not averaged; ``host_ready`` is high
   * - readout
     - a readout request (see below)
     - is counted as not averaged

The push count N is latched when the first averaged record of a run starts. A
COUNT packet written during a run applies to the next run. ``host_ready`` rises
once the last write of the N-th record has landed in the bins, and falls when
a readout starts, each with the delay given under `Ports`_. It stays low where
that last write starts a readout that was waiting for it.

A push that arrives while a record is in progress (words 1 to 2,047) is ignored
and counted. A record always has 2,048 words, and the word after its last word
can carry the next push.

Readout
~~~~~~~

A READOUT packet requests a readout, with this outcome in each state:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - outcome
   * - armed
     - the readout starts at once; the bins hold whatever they held (undefined after reset)
   * - running
     - records that start from now on are not averaged; the readout starts once the last write of the averaged record in progress has landed, or at once if none is in progress. A further request meanwhile is dropped as in the readout state
   * - complete
     - the readout starts at once
   * - readout
     - the request is dropped, counted, and sets ``host_error``

When the readout starts, the four counts are copied into the header and
cleared, and ``host_error`` is cleared. The header therefore counts whole
records. The readout ends, and the run is armed again, once the last bin has
been read from the SRAMs, which is at most 0.5 us before the last byte leaves
the pins.

The readout stream is 32,784 bytes: a 16-byte header, then channel A bins 0 to
4,095, then channel B bins 0 to 4,095, each 32-bit word least significant byte
first. It leaves on ``rd_data`` at two bytes per ``host_clk`` cycle, the first
while ``rd_clk`` is high and the second while it is low, with ``rd_valid`` high
for every byte and no gap, so a readout lasts 16,392 ``host_clk`` cycles
(327.84 us). The first byte leaves the pins 0.19 to 0.24 us after the readout
starts at 125 MHz and 0.21 to 0.25 us at 103 MHz. When the previous stream is
still leaving at the start (for example, a READOUT right after the re-arm), the
first byte comes at that usual time or 4 or 5 idle ``host_clk`` cycles after
that stream's last byte, whichever is later. A synchronizer bit that settles a
cycle late can add one ``host_clk`` cycle (20 ns) in either case. Between
readouts ``rd_valid`` and ``rd_data`` are low. ``rd_clk`` runs whenever
``host_clk`` runs, and each of its edges is within 1.5 ns of the data change at
the pins (edge-aligned, the receiver delays the clock).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - header word
     - count since the previous readout start (or reset)
   * - 0
     - records averaged into the bins
   * - 1
     - normal records not averaged because the run was complete, full or in readout
   * - 2
     - pushes ignored inside a record
   * - 3
     - packets and template words dropped

Counts wrap at 2^32.

Template writes against record reads
------------------------------------

Each template SRAM is single-port. A record of mode ``m`` reads the templates
of mode ``m`` of both channels from the core cycle before the step of its word
0 to the cycle before the step of its word 512, in which it no longer reads.
Every template word passes through one holding register. The word is written to
its SRAM in the earliest core cycle that comes after the one in which its
packet takes effect (`Meeting requests`_) and in which no record of that mode
reads. A word is
therefore written before a record of its mode reads only if that record's first
step comes at least three core cycles after the word's packet takes effect, and
otherwise it waits until the cycle before the step of that record's word 512. A
template word that arrives while the holding register is still full is dropped,
counted, and sets ``host_error``. A host therefore loads a mode's template
while no record of that mode runs, and then never loses a word, because
TEMPLATE packets come at most once every 10 ``host_clk`` cycles and a free SRAM
takes the held word within two core cycles.

Meeting requests
----------------

Packets and ADC words reach the core through synchronizers, so the pins fix
the core cycle of each only within a window:

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - transfer
     - counted from
     - 125 MHz
     - 103 MHz
   * - a STEP, QUIET, COUNT or HOLD packet takes effect (its settings are written)
     - the ``host_clk`` edge that samples its last nibble
     - 64 to 72 ns
     - 69 to 79 ns
   * - a READOUT, TEMPLATE or dropped packet takes effect: a readout starts or the request is dropped, a template word enters the holding register or is dropped, a dropped frame is counted
     - the ``host_clk`` edge that samples its last nibble
     - 72 to 80 ns
     - 79 to 89 ns
   * - an ADC word steps the core
     - the ``adc_clk`` edge that samples it
     - 54 to 62 ns
     - 59 to 69 ns

A synchronizer bit that settles a cycle late can add one ``core_clk`` cycle
(8.0 or 9.708 ns). A packet and a word whose windows overlap can meet in
either order. A STEP packet, for example, whose window overlaps that of the
word carrying a push may apply to the record that this push starts or only to
the next one. The outcome in each core cycle is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests that meet
     - outcome
   * - template write against a record read of the same SRAM
     - the write waits in the holding register until the cycle before the step of the record's word 512; a second word meanwhile is dropped
   * - readout request against a running record
     - the record completes and is counted; the readout starts after its last write
   * - readout request and record start in the same core cycle
     - the request is taken first, so the record is not averaged
   * - push during a record
     - ignored and counted in header word 2. With ``push_error`` = 1 it also sets ``host_error``, which stays high until the next readout starts, even when that readout was requested before the push
   * - push during a readout
     - the record runs through the cancellers, and adapts the weights if it is blank and started with ``hold_taps = 0``; it is not averaged and is counted in header word 1 if normal
   * - readout request during a readout
     - dropped, counted in header word 3, sets ``host_error``
   * - bin read and bin write of one SRAM in one core cycle
     - can't happen: a write goes in the first cycle without a read and waits one cycle at most; the SRAM wrapper asserts it in simulation
   * - settings written during a record
     - apply from the next record, N from the next run and ``push_error`` at once
   * - HOLD during a record
     - the record in progress keeps the ``hold_taps`` it started with, and the new ``hold_taps`` applies from the next record that starts. The new ``push_error`` applies at once, to the later pushes of the same record
   * - HOLD leaving the command FIFO in the core cycle in which a record starts
     - the record that starts takes the previous ``hold_taps``, and the new ``hold_taps`` applies from the next record, as for every record setting. ``push_error`` does not matter here, because the push that starts a record is not ignored
   * - HOLD leaving the command FIFO in the core cycle in which an ignored push is taken
     - the push follows the new ``push_error``, so ``6 2 4`` makes it set ``host_error`` and ``6 0 6`` does not
   * - HOLD during a readout
     - taken as in any other state; the readout, the header and ``host_error`` are unaffected
   * - record start in the core cycle in which a readout ends
     - the record is not averaged and is counted in header word 1; the run is armed from the next cycle
   * - an event in the core cycle in which a readout starts
     - counted in the next header; an error in that cycle sets ``host_error`` again after the clear
   * - template word while the holding register is full
     - dropped, whichever template it is for

Cycles that moved from release 3.1
----------------------------------

Release 4.0 keeps each lane's bins in one single-port memory and makes a
record's last bin write one core step later than release 3.1 did. Each word
that leaves the capture FIFO is a step of the core. Take ``S(2047)`` as the
core cycle of the step at which an averaged record's word 2,047 is in the
last pipeline stage (C4) and its error goes to the averager, and ``S(2048)``
as the cycle of the next step, whatever word that step brings. Release 3.1
made the last write in ``S(2047) + 1``, and release 4.0 makes it in
``S(2048) + 1``. When the next record is averaged and starts one word after
the last one, the write can go a cycle later still, but that record keeps the
run busy anyway, so this moves nothing at the pins. The cycles below
therefore move by

.. code-block:: text

   D = S(2048) - S(2047)

core cycles, which is 1 plus the bubbles between the two steps. While
``adc_clk`` runs at 100 MHz the core is the faster clock, so two steps are one
or two cycles apart and D is 1 or 2 at either grade. That is 8 or 16 ns at
125 MHz, where D is 2 at about one record end in four, and 9.7 or 19.4 ns at
103 MHz, where it is 2 at about one in 33. A bit of the capture FIFO's write pointer that settles a
cycle late in its synchronizer can add one more cycle. When ``adc_clk`` stops
between the two steps, D lasts as long as the stop. The readout start and the
completion of the run then wait until ``adc_clk`` runs again and brings the
next word, where release 3.1 had already made them.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - move
     - when
     - release 4.0 against release 3.1
   * - M1
     - a readout request waits for the averaged record in progress
     - the readout starts D cycles later
   * - M2
     - a readout request reaches the core during a run in the D cycles after
       release 3.1's last write of a record and before release 4.0's
     - release 3.1 starts the readout at once, and release 4.0 waits for its
       last write and starts then, at most D cycles later
   * - M3
     - the N-th record of a run ends
     - the run completes D cycles later, and ``host_ready`` rises through its
       synchronizer at the same ``host_clk`` edge as in release 3.1 or one
       edge later while D is under 20 ns

The clearing of the counts and of ``host_error`` and the fall of
``host_ready`` come with the readout start, D core cycles later. The stream
itself is paced by ``host_clk``. It begins once the host side sees the
readout FIFO full, which is at the same ``host_clk`` edge as in release 3.1
or one edge later while D is under 20 ns, and a longer D (a stopped
``adc_clk``) moves it by the ``host_clk`` cycles that D covers. The core
reads a bin only when the host side has taken a word, so the readout's end
and the re-arm of the run move with the stream: not at all, or by one
``host_clk`` cycle (2 or 3 core cycles at either grade). An event that falls
between the two releases' cycles of a moved start or end has another
outcome:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - event between the two releases' cycles
     - release 3.1
     - release 4.0
   * - a dropped packet or template word, at a moved start
     - counted in the next header, and sets ``host_error`` again after the
       clear, so ``host_error`` is high through the readout
     - counted in this header, and the start clears ``host_error``, which
       stays low unless another error follows
   * - an ignored push, at a moved start
     - counted in the next header, and with ``push_error`` = 1 keeps
       ``host_error`` high through the readout
     - counted in this header, and ``host_error`` is cleared at the start
   * - a normal record starting at a moved start
     - not averaged, counted in the next header
     - not averaged, counted in this header
   * - a normal record starting at a moved end
     - averaged, and starts a run, so the runs that follow hold other records
       than in release 4.0
     - not averaged and counted in header word 1 of the next readout, and
       the run starts with a later record
   * - a READOUT request at a moved end
     - starts a new readout at once
     - dropped, counted in header word 3 and sets ``host_error``

Nothing else moves. The stream's content, order and length, the header's
layout, every bin value, and the four core cycles from each bin read to its
data inside the core are release 3.1's. So are the ADC and command ports,
``rd_clk``, ``host_error``'s set and clear rules, and every cycle of a run
that no moved window touches.

Resets
------

``rst_n`` is the only reset input. It asserts the reset of all three clock
domains (core, adc, host) at once and asynchronously, and each domain leaves
reset on the second rising edge of its own clock after ``rst_n`` rises. That
is up to 20 ns later for the adc domain and 40 ns for the host domain, and for
the core domain up to 19.4 ns at 103 MHz and 16.0 ns at 125 MHz. The domains
can therefore be out of reset up to about 40 ns apart at either grade. The
minimum ``rst_n`` low time is 40 ns, and each of the three clocks must give two rising
edges after ``rst_n`` rises before the first transfer. Every flip-flop but
the SRAM read data registers is cleared by its domain's reset. The memories
keep no defined contents.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - domain
     - what its reset clears, and what the ports do meanwhile
   * - adc
     - port registers and the capture FIFO's write side. ADC words are not accepted until the core domain is out of reset too, and words that arrive meanwhile are lost
   * - core
     - sequencer (no record in progress, run armed, counts zero, settings at reset values), weights and baselines, holding register, readout engine and the FIFOs' core sides
   * - host
     - command deframer, the command FIFO's write side, the readout FIFO's read side and the outputs: ``rd_valid``, ``rd_data``, ``host_ready`` and ``host_error`` are low. A packet is taken only if its last nibble is sampled after the core domain has left reset, and one that ends earlier is lost and not counted

``hold_taps`` and ``push_error`` are cleared by the core domain's reset with
the other settings. After any ``rst_n`` pulse, blank records therefore adapt
again until a HOLD with ``hold_taps = 1`` is taken, and an ignored push is
only counted until a HOLD with ``push_error = 1`` is taken.

A packet that was partly sent when ``rst_n`` fell (a HOLD packet too) is lost,
and the host must send it again after the reset. The first packet whose opcode nibble comes on
the third rising edge of ``host_clk`` after ``rst_n`` rises, or later, is taken.
The first ADC word that carries a push on the third rising edge of ``adc_clk``
after ``rst_n`` rises, or later, starts a record. Both hold at either grade.
The third rising edge of ``adc_clk`` comes more than 20 ns after ``rst_n``
rises and that of ``host_clk`` more than 40 ns after it, and the core has left
reset by then even at 103 MHz.

A domain alone in reset
~~~~~~~~~~~~~~~~~~~~~~~

A domain whose clock is stopped while ``rst_n`` rises stays in reset until
its clock has given two rising edges, and the other two domains run
meanwhile. No port accepts a transfer while the logic behind it is in reset.
A clock may stop before ``rst_n`` falls and restart at any time after it
rises.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - stopped over ``rst_n``
     - meanwhile
     - when the clock restarts
   * - ``adc_clk``
     - No ADC word is taken and no record runs. Packets, settings and
       readouts work as usual. A record that was in progress when
       ``adc_clk`` stopped is ended by the reset and counts nowhere.
     - The words on the first two rising edges are lost. The first word
       that carries a push on the third rising edge, or later, starts a
       record.
   * - ``host_clk``
     - No packet can be sent, and ``rd_clk`` stops. The chip takes ADC
       words, averages records and can complete a run. ``host_ready`` and
       ``host_error`` are low. A readout that was streaming when
       ``host_clk`` stopped sends no more bytes.
     - The first packet whose opcode comes on the third rising edge, or
       later, is taken. ``host_ready`` and ``host_error`` show the chip's
       state from the fifth rising edge on.
   * - ``core_clk``
     - ADC words and packets are lost and not counted: every packet whose
       last nibble is sampled before the second rising edge of ``core_clk``
       after it restarts, and every ADC word sampled more than one
       ``adc_clk`` period before that edge. ``host_ready`` and
       ``host_error`` are low. A readout that was streaming when
       ``core_clk`` stopped sends at most 40 more bytes, then ``rd_valid``
       stays low, and the reset ends the readout.
     - An ADC word sampled after the third rising edge of ``core_clk`` is
       taken, and so is a packet whose last nibble is sampled after that
       edge, even if it began while the core was in reset. A word or packet
       that falls between the second and the third edge may be taken or
       lost.

The second and the third rising edges of ``core_clk`` after it restarts are
one period apart, 9.708 ns at 103 MHz and 8.0 ns at 125 MHz.

For example, with ``core_clk`` stopped over ``rst_n``, a STEP packet whose
opcode comes while the core is still in reset and whose check nibble comes
after the third ``core_clk`` edge is taken. A READOUT sent while
``core_clk`` is stopped is lost, and no readout follows when the clock
restarts.

Test mode
---------

With ``test_mode`` high, ``adc_clk`` and ``host_clk`` are replaced by
``core_clk`` at the roots of their trees, the three domain resets follow
``rst_n`` directly, the SRAM enables are held low (so a scan test never reads or
writes a memory, and templates must be loaded again afterwards), and
``rd_data[3:0]`` carry the scan outputs. ``scan_en`` high shifts the four scan
chains on ``core_clk`` at up to 25 MHz, from ``cmd_data[i]`` to ``rd_data[i]``.
``scan_en`` low with ``test_mode`` high is the capture cycle.

In test mode every input is timed against ``core_clk`` with 10 ns on either
side of the tester's edge, and so is every output. A tester need only strobe
``rd_data[3:0]`` for the scan outputs, but the other readout pins
(``rd_data[7:4]``, ``rd_valid`` and ``rd_clk``) are settled within the same
window and may be compared too.
