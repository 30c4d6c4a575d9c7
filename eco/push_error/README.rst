Release 2.1: push error
=======================

Release 2.1 adds the setting ``push_error``, bit 1 of the HOLD payload. With it
set, a push ignored inside a record raises ``host_error`` as a dropped packet
does (tarawa-abc interface, Settings and Meeting requests). The sources are
patches on release 2.0's, which ``make push_error_src`` applies in name order
to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` in
``build/push_error/src``. The patched generator then writes the cases into
that copy.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - patch
     - change
   * - ``cases.patch``
     - the ``push_error`` case (``model/push_error_cases.py``, hooked into
       ``gen_cases.py``), which opens with ``first_record``, a push at word 1,200 of the ``hold`` case's mode 1
       record that takes HOLD ``6 6 0``, the tests of both in
       ``model/tests/test_push_error_case.py`` and their rows in
       ``tests/cases/README.rst``
   * - ``model.patch``
     - every good HOLD writes ``push_error`` from bit 1, a bad one changes
       nothing, and ``rst_n`` clears it. A push ignored inside a record sets
       the error while ``push_error`` is 1, at the word it comes in, and is
       counted as before. Unit tests in ``model/tests/test_push_error.py``.
   * - ``rtl.patch``
     - ``cfg_push_error`` in the host link, and the term
       ``ignored_event & cfg_push_error`` in the sequencer's error flag
   * - ``tb.patch``
     - the testbench reads its cases from ``build/push_error/src/tests/cases``

``make push_error_cases_check`` fails unless every release 2.0 case comes out
exactly as committed in ``tests/cases``. It also fails if ``hold`` comes out
unchanged, because HOLD ``6 6 0`` now turns ``push_error`` on and the push after
it must raise ``host_error``. ``make push_error_model_test`` runs the model's
tests in the copy.

Runs
----

Sign-off takes at most twelve runs, and release 2.0 has twelve. The
``push_error`` case therefore opens with the whole of ``first_record``, and the
level runs it in place of that run. Times are Verilator wall times of one
sign-off bench run on the patched RTL with three runs at a time, on a busy
machine, where all twelve passed and took 29.3 s together. Another run took
28.1 s, with 5.3 s for ``hold`` and 1.9 s for ``push_error``.

.. list-table::
   :header-rows: 1
   :widths: 30 60 10

   * - run
     - covers
     - time (s)
   * - ``workload``
     - as in release 2.0 (testbench cases, Runs)
     - 1.5
   * - ``adaptation``
     - as in release 2.0
     - 2.1
   * - ``templates``
     - as in release 2.0
     - 2.0
   * - ``header_counts``
     - as in release 2.0
     - 1.8
   * - ``tap_update``
     - as in release 2.0
     - 1.6
   * - ``readout_race``
     - as in release 2.0
     - 3.6
   * - ``resets``
     - as in release 2.0
     - 1.4
   * - ``malformed``
     - as in release 2.0
     - 1.1
   * - ``test_mode``
     - as in release 2.0. Its HOLD packets ``6 F 9`` and ``6 E 8`` now set
       ``push_error``, but no push is ignored after them.
     - 1.3
   * - ``domain_resets`` from a random start
     - as in release 2.0
     - 3.6
   * - ``hold``
     - as in release 2.0, and the push after HOLD ``6 6 0`` raises
       ``host_error`` before the mode 1 readout (header word 2 reads 1)
     - 6.1
   * - ``push_error``
     - ``first_record``, then everything that release 2.1 changes, below
     - 3.1

The ``push_error`` run simulates 1.9 ms in 19 segments, one per reset. After
``first_record``, which is the first segment:

- Off after reset, six pushes in a record are ignored, counted in header word 2
  and leave ``host_error`` low. STEP, QUIET, COUNT and TEMPLATE packets with
  bit 1 of their fields set come between them, each followed by a push and a
  check.
- HOLD ``6 2 4`` makes the next ignored push raise ``host_error`` within 0.4 us.
  A readout clears it, HOLD ``6 1 7`` turns it off again, and HOLD ``6 3 5``
  on again, after which packets of the other four kinds with bit 1 clear
  leave it on.
- After a reset it is off. A dropped HOLD ``6 2 5`` (bad check) still raises
  ``host_error`` and leaves ``push_error`` off, so a push ignored after the
  next readout start leaves ``host_error`` low.
- A readout requested at word 100 of an averaged record waits for its end.
  Pushes ignored at words 50 and 1,500 keep ``host_error`` high until the
  readout starts, and both count in its header.
- Pushes 2,020 words apart lose every second one (header words 0 and 2 read 4).
- Twelve aimed parts, below.

The aimed parts
~~~~~~~~~~~~~~~

Each part starts from a reset and sends HOLD ``6 2 4`` at a record with an
ignored push at word 1,000 and a sure one at word 1,080. The ``adc_clk`` edge
of word 1,000 comes from 9.75 ns before the HOLD's last nibble is sampled, in
the first part, to 17.75 ns after it in the last. The interface gives the
latency into the core only as a window, so the model allows both outcomes,
with ``host_error`` raised by word 1,000 or only by word 1,080. One repeat of
the clock phases later (48.54 us), after a readout and HOLD ``6 0 6``, a twin
HOLD lands exactly 4,854 words after the first, and its record must give the
same outcome.

On the patched RTL, the parts from -9.75 to +5.25 ns left ``host_error`` low
after word 1,000 and those from +7.75 to +17.75 ns raised it. Each twin agreed
with its part. Where the outcome turns also depends on the phase of
``core_clk``, which differs from part to part.

The parts can't show the cycle rule itself. A scratch fault in which the
error term used ``push_error`` one core cycle late passed every run. Only the
parts at +12.75 and +15.25 ns raised ``host_error`` at word 1,000 then, and
that is still an outcome the model allows in each part.

Faults
------

Each patch in ``faults/`` is a deliberate test bug on the patched copy, which
the level's sign-off configuration plants as a ``[[fault]]``. The level's full sign-off caught all eight, 161 s for the check (``signoff-pe``;
run names in runs/README.rst). The table gives the runs that fail on each;
sign-off names the first it met.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - fault
     - change
     - caught by
   * - ``push_error_never_set``
     - HOLD leaves ``push_error`` at 0
     - ``hold``, ``push_error``
   * - ``push_error_from_bit_0``
     - ``push_error`` is written from bit 0
     - ``hold``, ``push_error``
   * - ``push_error_every_packet``
     - every packet writes ``push_error`` from bit 1 of its fields
     - ``push_error``
   * - ``push_error_reset_lost``
     - ``rst_n`` does not clear ``push_error``
     - ``push_error``
   * - ``push_error_setting_ignored``
     - every ignored push raises ``host_error``
     - ``push_error``
   * - ``push_error_gates_drops``
     - ``push_error`` gates dropped packets too
     - ``domain_resets``, ``header_counts``, ``hold``, ``malformed``,
       ``push_error``, ``resets``, ``templates``, ``test_mode``
   * - ``push_error_never_cleared``
     - ``host_error`` is never cleared, not even when a readout starts
     - ``templates`` (sign-off's first), and six more runs in a scratch run
   * - ``push_error_cleared_at_request``
     - ``host_error`` is cleared when a readout request is taken, not when the
       readout starts
     - ``push_error``

The flag that a readout start never clears is caught by seven runs, most of
them release 2.0's, since every readout after a dropped packet shows it. The
request variant is kept beside it, because only the ``push_error`` run can
tell that one from the right chip.

In the ``hold`` case, HOLD ``6 B D`` and ``6 E 8`` also set ``push_error``, but
they land while ``host_error`` is already high from the bad HOLD before them,
so only ``6 6 0`` shows there.

Layout
------

The change is made in metal alone on release 2.0's final database by the
scripts in ``layout/`` (``make push_error_eco``, ``layout.mk``): ``plan.tcl``
finds the design pins, the island, the branches and checks the loads,
``edit.tcl`` rewires, ``route.tcl`` routes the changed nets, ``report.tcl``
times both modes before and after, and ``figures.tcl`` writes the ECO
report. ``make push_error_load_check_test`` runs the plan on a net made full
(``load_check_test.tcl``), and ``make push_error_picture`` draws the new
wires. The ECO record in ``runs/`` gives the figures.
