Cases at both core periods
==========================

The case generator placed the hold and push error cases' twin packets
48.54 us apart, which is a whole number of core periods at 9.708 ns (5,000)
but not at 8.0 ns (6,067.5). A twin pair that is stepped across a record
start must meet ``core_clk`` in the same phase, or a HOLD can land one word off
and the case stops telling a correct chip from one that treats HOLD as STEP
(design review, H2).

The failure at 8.0 ns
---------------------

With the old spacing and release 2.1's unchanged RTL, the ``hold`` run failed
nine checks at 8.0 ns and passed at 9.708 ns. The LMS and SRAM changes saw the
same two runs (``hold`` and ``push_error``) fail at 8.0 ns on the same lines on
release 2.1's RTL, for example::

  hold at 3171530.000 ns: got bf, model expects 76
  push_error at 1510468.300 ns: host_error is 1

Fix
---

``model/gen_cases.py`` takes the core period (``--period-ps``, both grades by
default) and writes each grade's cases to ``tests/cases/core_8000ps`` and
``tests/cases/core_9708ps``, which a run picks with ``+cases=``. The twins are
now 97.08 us apart (10,000 periods at 9.708 ns, 12,135 at 8.0 ns), and
``model/timeline.py`` stops generation when a twin pair is not a whole number
of core periods and of ``adc_clk`` periods apart. Forced back to 48.54 us at
8,000 ps, the generator exits with::

  ... comes 48540000 ps after its twin at a core_clk period of 8000 ps: 6067.5 core_clk periods

The model's tests (``model/tests/test_core_grades.py``) cover the spacing check
at both periods, that each folder is written from its own period, and that the
committed folders equal what the generator writes.

Run list
--------

The runs use 8.0 ns, except ``domain_resets`` and ``sustained``, whose plusargs
put ``+period_ns=9.708 +cases=tests/cases/core_9708ps`` ahead of the period
that sign-off appends. ``domain_resets`` keeps its random start, and its
third-edge checks are tightest at the slower clock. ``sustained`` runs the
workload's traffic at 9.708 ns with the standard grade's FIFO bubble pattern,
without the figure line, so that sign-off's workload is still the 8.0 ns run.
To stay within twelve runs, ``malformed`` now opens with the whole of
``header_counts`` and ``push_error`` with the whole of ``first_record``.
tests/cases/README.rst gives the list.

Sign-off's bench on release 2.1's RTL and the new cases passed all twelve
runs in 29.8 s on a busy machine (29.8 to 36.2 s over four runs), with the
workload at 399.78 MS/s and a readout of 328.11 us. All 18 deliberate faults
were caught (``so3-bench-m1``, 451 s). ``hold_same_cycle`` now fails hold parts
2, 5 and 7 at 8.0 ns and parts 2, 3, 5, 6 and 7 at 9.708 ns.

Weaknesses
----------

The two grade folders differ only in each file's first line: the 97.08 us
spacing and the releases after a stopped ``core_clk`` land on the same ADC and
host edges at both periods, so the split adds about 4 MB of equal files. The
period enters the cases through the spacing check and through the generator's
own edges (one ADC word later at 9.708 ns in a probe). ``domain_resets`` runs
only at 9.708 ns, and ``header_counts`` and ``first_record`` run only as the
openers of other runs. The twelve runs leave 4 to 10 s of the 40 s limit.
