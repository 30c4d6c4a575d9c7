Release 1.0
===========

Release 1.0 is commit ``86089f8``. Its layout is the one that
commit ``01c0351`` builds; the release commit added the sign-off record, the
documents and the run records, and changed nothing that ``make signoff``
builds.

Sign-off of the release layout
------------------------------

``signoff-n4`` judged the layout of ``01c0351`` (``layout-n4``) with
``--record`` and renewed ``runs/signoff.csv``. Its last lines::

  PASS  drc          3 of 3 items passed, 2797 s
          note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_msps=399.75 bench_first_push_ns=4.9274e+05 bench_readout_us=328.15 bench_last_byte_ns=1.1496e+06 synth_cells=36774 die_area_um2=1.0049e+07 core_area_um2=5.8964e+06 cell_area_um2=6.2483e+05 wire_length_um=2.3651e+06 power_mw=38.801 period_ns=9.708 setup_slack_ns=0.4605 hold_slack_ns=0.10084 timed_endpoints=23468 exceptions=18 excepted_endpoints=320 max_delays_ns=9.708 multicycles=-1
  SIGNOFF PASS tarawa_abc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own sign-off scripts passed on it (``scripts-n4``), and so did the
hand-off views, their read-back, the views against flat timing and the proof
of the hand-off netlist against the RTL (``handoff-n4``).

Clean build of the release commit
---------------------------------

``release-1.0`` cloned the repository, checked out commit ``86089f8`` beside the
locked limits, and ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

The layout it rebuilt from the RTL equals ``layout-n4``: the final DEF is
identical apart from its generated-by line, and KLayout's layout comparison
found the two GDS files identical in content (the files differ only in their
time stamps). The run took 68 minutes 14 seconds on the eight threads of the
flow and the sign-off, and exited 0. The sign-off's last lines::

  PASS  drc          3 of 3 items passed, 3115 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_msps=399.75 bench_first_push_ns=4.9274e+05 bench_readout_us=328.15 bench_last_byte_ns=1.1496e+06 synth_cells=36774 die_area_um2=1.0049e+07 core_area_um2=5.8964e+06 cell_area_um2=6.2483e+05 wire_length_um=2.3651e+06 power_mw=38.801 period_ns=9.708 setup_slack_ns=0.4605 hold_slack_ns=0.10084 timed_endpoints=23468 exceptions=18 excepted_endpoints=320 max_delays_ns=9.708 multicycles=-1
  SIGNOFF PASS tarawa_abc: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` the command skipped the kit's extra DRC rules, as its note
says. They ran in ``signoff-n4`` on the same layout and found nothing. The
record check compared 20 figures with ``runs/signoff.csv`` and passed.

Every own sign-off script passed in the same run (utilization, clock
insertion and skew with host_clk at 0.497 ns, hold buffers 1.12%, current
density, TopMetal2 spacing, clock-pin slew at every corner and mode,
start-up, scan chains and scan shift, signal layers, cells that drive
nothing), and so did ``make handoff``, ``make handoff_timing_check`` (no
view more than 20 ps kinder than flat timing) and ``make
handoff_equivalence`` (exit 0).

Its figures against the README's, which come from ``signoff-n4``,
``scripts-n4`` and ``handoff-n4``:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - ``release-1.0``
   * - setup, functional, slow
     - +0.460 ns
     - +0.4605 ns
   * - hold, worst of both modes, fast
     - +0.101 ns
     - +0.10084 ns
   * - synthesized cells
     - 36,774
     - 36,774
   * - throughput and readout time
     - 399.75 MS/s, 328.15 us
     - 399.75 MS/s, 328.15 us
   * - core_clk insertion with the SRAMs, slow
     - 3.054 ns
     - 3.054 ns
   * - host_clk skew
     - 0.497 ns
     - 0.497 ns
   * - hold buffers
     - 1.12%
     - 1.12%

Every figure equals the README's.

Continuous integration
----------------------

``ci-1.0`` ran ``.ci/run`` with an empty ``HOME`` in a fresh clone of
commit ``86089f8``: every step passed, in 5 minutes 4 seconds (exit 0).
