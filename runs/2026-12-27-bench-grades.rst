Bench runs at both grades
=========================

Release 3.0's bench ran ``domain_resets`` only at 9.708 ns, and
``header_counts`` and ``first_record`` only as the openers of ``malformed``
and ``push_error``. Sign-off's bench takes twelve runs at most, and all runs
together must stay under 40 s of simulation, because the gate-level and
mutant checks repeat them (``signoff help function``). The limit is on the
sum, not on each run: sign-off reports it as ``rtl_simulation_s``, the sum of
the runs' CPU seconds. A copy of the project with ``"seconds": 3`` in
``design.json`` still passed the bench, so the figure is ours to hold.

How a run picks its case
------------------------

The testbench reads one folder per run, named by ``+test=`` inside the grade
folder that ``+cases=`` gives (with ``-SEED`` added under ``+seed=``). Only
``test_mode`` is built in. A folder can
hold any sequence of cases, each after a reset, and the model writes the
expected readouts over the whole sequence, so two kinds share a run by
sharing a folder. The period is per run, so only cases of one grade can share.

The bench should cover fourteen pairs of case and grade besides the test mode run:
twelve cases at 8.0 ns, and ``domain_resets`` and ``sustained`` at 9.708 ns.
In twelve runs, three must therefore open with another case. We kept
``header_counts`` and ``first_record`` as openers and made ``sustained``
open with the whole of ``domain_resets``, which frees a run for
``domain_resets`` at 8.0 ns.

Change
------

``model/gen_cases.py`` builds ``sustained`` as ``domain_resets``, a reset,
and the workload's traffic without its figure (``workload_traffic``, shared
with ``workload``). Its 9.708 ns run keeps the random start that
``domain_resets`` had there (seed 38), and ``domain_resets`` runs at 8.0 ns
from another random start (seed 48). Every other folder is unchanged.
``model/tests/test_core_grades.py`` checks that ``sustained`` repeats the
words, packets, resets, checks and stops of ``domain_resets``, then one reset
and the workload's packets and records with no figure. It failed on two bad
generators, one without the reset between the parts (``IndexError`` on the
missing reset) and one with the figure left in (``assert (3392281100 is
None)``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - run
     - before, period
     - before, s
     - after, period
     - after, s
   * - ``workload``
     - 8.0 ns
     - 1.5
     - 8.0 ns
     - 1.1
   * - ``adaptation``
     - 8.0 ns
     - 1.7
     - 8.0 ns
     - 1.9
   * - ``templates``
     - 8.0 ns
     - 1.9
     - 8.0 ns
     - 2.2
   * - ``malformed`` (opens with ``header_counts``)
     - 8.0 ns
     - 1.8
     - 8.0 ns
     - 2.6
   * - ``tap_update``
     - 8.0 ns
     - 1.2
     - 8.0 ns
     - 1.7
   * - ``readout_race``
     - 8.0 ns
     - 3.3
     - 8.0 ns
     - 2.6
   * - ``resets``
     - 8.0 ns
     - 2.2
     - 8.0 ns
     - 2.2
   * - ``test_mode``
     - 8.0 ns
     - 1.2
     - 8.0 ns
     - 1.3
   * - ``domain_resets``
     - 9.708 ns
     - 3.1
     - 8.0 ns
     - 2.7
   * - ``hold``
     - 8.0 ns
     - 9.6
     - 8.0 ns
     - 9.7
   * - ``push_error`` (opens with ``first_record``)
     - 8.0 ns
     - 2.8
     - 8.0 ns
     - 2.9
   * - ``sustained`` (after: opens with ``domain_resets``)
     - 9.708 ns
     - 1.3
     - 9.708 ns
     - 3.7
   * - all runs (``rtl_simulation_s``)
     -
     - 30.4 to 33.1
     -
     - 32.1 to 38.0

Each run's figure is the median of its CPU seconds over four sign-off runs
before and five after, on a machine shared with other jobs (load 2 to 9).
The same run varied by up to a factor of two between sign-off runs, so
single rows should not be compared. The sums are what sign-off reported, over
the same runs and one more after the change. The medians add up to 31.6 s
before and 34.6 s after, about the cost of ``domain_resets`` at 8.0 ns.

Results
-------

``signoff run signoff/tarawa_abc_125.toml -j 3 --only lock,design,bench``
(``so-bench``, 30 s)::

  PASS  bench        17 of 17 items passed, 29 s
  run/test=domain_resets,cases=core_8000ps,verilator+rand+reset+2,verilator+seed+48   BENCH PASS
  run/test=sustained,period_ns=9.708,cases=core_9708ps,verilator+rand+reset+2,verilator+seed+38   BENCH PASS
  clock/core_clk   period_ns is 8.0; the runs applied 8.0, 9.708 ns

The ``sustained`` run reports 186 segments, 5 readouts, 174,601 bytes
compared and 19 level checks, and its last readout, the workload's, is
defined in every word. The workload's figures are unchanged (399.78 MS/s,
328.11 us).

``--only faults,mutants,coverage`` (``so-fmc``, 15 min 27 s): all 18
faults fail the bench (489 s), mutants 29 of 30 and 19 of 20 with survivors
25 and 92 as before (437 s), and coverage 99.66% of lines and 99.30% of
branches (55 s). Mutant 25 survives every run, so seed 48 shows no simulator
artefact on it.

Open
----

- ``header_counts`` and ``first_record`` still run only as openers. A run of
  its own for either would take a run from another case and repeat the same
  stimulus from the same reset.
- The twelve runs take 32 to 38 s of the 40 s, against 30 to 33 s before.
  ``hold`` alone takes about 10 s.
- Gate-level simulation was not run. At RTL sign-off passes its own seed
  ahead of a run's plusargs, so if it does the same with its gate-level
  starts, both random-start runs start from their own seeds there, as
  ``domain_resets`` did before, and ``sustained`` no longer takes sign-off's
  starts.
- ``make cases_check`` was run with three generator jobs instead of four,
  to stay within the cores of this work, and found no difference.
