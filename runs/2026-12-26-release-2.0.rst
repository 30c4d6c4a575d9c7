Release 2.0
===========

Release 2.0 is commit ``4c68201``. Its layout is ``layout-s6``'s: the code
that built ``layout-s6`` is commit ``44d338f``, and the commits after it add
only the pictures' make targets, documents and records.

Release 2.0 holds the RTL, the testbench and reference model, the layout
flow, constraints and sign-off configuration, and everything that ``make
signoff`` builds from them: the GDS with seal ring and fill, the abstract
LEF, Liberty views at the slow, typical and fast corners (checked against
flat timing at every port), the netlist proved equal to the RTL, SPEF at the
three corners, the SDC of both modes, the pad list and bonding diagram, and
the integration note (``doc/integration.rst``) with the clock note, timing at
the pins, supplies, test and the spare islands' places and contents. The tap
hold (HOLD packet, ``hold_taps``) is part of its RTL, and 42 islands of spare
cells sit in its layout (``flow/spare_cells.tcl``,
``scripts/spare_check.tcl``). The pictures of its layout stay in the
repository as ``doc/tarawa_abc_*.png``.

Runs
----

- ``release-2.0``: a fresh clone of ``4c68201`` with ``build/`` linked to an
  empty folder, then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``.
  It took 59 min 49 s and ended with make's exit 0. Sign-off ended
  ``SIGNOFF PASS tarawa_abc: 31 passed; not applicable: frozen, rebuilt,
  levels``, the record check among them (20 of 20 figures within 2% of
  ``runs/signoff.csv``, written by ``signoff-s6``). Every own script passed
  (spare check: 42 islands, reach 388.1 um), and so did every hand-off check
  and the hand-off netlist's proof against the RTL. The correlation script
  passed on the run's outputs ("every port path within 20 ps of
  sign-off").
- ``ci-2.0``: ``.ci/run`` in a fresh clone of ``4c68201`` with an empty
  ``HOME``, ``NUM_CORES=4`` and ``SIGNOFF_JOBS=4``, beside ``release-2.0``:
  exit 0 in 8 min 51 s.

The layout is the candidate's
-----------------------------

The final DEF of ``release-2.0`` equals ``layout-s6``'s apart from the
``generated-by`` line, KLayout's layout comparison finds the two merged GDS
files identical, and the two hand-off netlists have the same SHA-256
(``5ccd02e7f5991541...``). So ``signoff-s6``, ``scripts-s6`` and
``handoff-s6``, whose figures the README and the integration note give, judged
the release layout.

What ``--release`` left out
---------------------------

With ``--release`` the sign-off command skips the kit's extra DRC rules on a
design of this size. They ran in ``signoff-s6`` on the same layout and found
nothing.
