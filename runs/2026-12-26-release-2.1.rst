Release 2.1
===========

Release 2.1 is commit ``53ceacd``. Its layout is release 2.0's base layers
with the push error ECO (``eco-p1``): the ECO stage's scripts are those of
``cc2973f``, and the commits after it add the picture, the proofs, documents
and records, none of which changes what ``make push_error_eco`` builds.

Runs
----

- ``release-2.1``: a fresh clone of ``53ceacd`` with ``build/`` linked to an
  empty folder, then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``.
  It took 143 min 36 s and ended with make's exit 0. The clone had no
  locked limits beside it, so the lock check was not applicable at both
  levels; the limits file is the locked one (``signoff-pe`` compared it).

  - Level ``tarawa_abc``: ``SIGNOFF PASS tarawa_abc: 30 passed; not
    applicable: lock, frozen, rebuilt, levels``, the record check among them
    (20 of 20 figures within 2% of ``runs/signoff.csv``). Every own script
    and hand-off check passed.
  - Level ``tarawa_abc_push_error``: ``SIGNOFF PASS
    tarawa_abc_push_error: 31 passed; not applicable: lock, rebuilt,
    levels``, with frozen 6 of 6, goals 8 of 8, faults 8 of 8 and the record
    check (20 of 20 figures within 2% of the rows that ``signoff-pe``
    wrote). Every own script passed, the mask comparison (only metal and
    via layers differ) and the spare check (41 islands fully spare, the used
    cells connected as listed) among them, and so did every hand-off check
    and the hand-off netlist's proof against the patched RTL.
- ``ci-2.1``: ``.ci/run`` in a fresh clone of ``53ceacd`` with an empty
  ``HOME`` and ``NUM_CORES=4``, beside ``release-2.1``: exit 0 in 7 min 56 s.

The layouts are the candidates'
-------------------------------

Release 2.0's final DEF from ``release-2.1`` is byte for byte
``layout-s6``'s, and ``scripts/mask_compare.py`` finds every one of the 58
layers of the two merged GDS files identical, labels included (the files
differ only in their header dates). Release 2.1's final DEF is byte for byte
``eco-p1``'s, its GDS is identical layer by layer, and the used-cell list and
the ECO report's cells, nets and timing are the same. So ``signoff-s6`` and
``signoff-pe``, with their scripts and hand-off runs, judged the release
layouts.

What ``--release`` left out
---------------------------

With ``--release`` the sign-off command skips the kit's extra DRC rules on a
design of this size. They ran in ``signoff-s6`` and ``signoff-pe`` on the
same layouts and found nothing. The correlation script
(``scripts/timing_correlation.py``) was not run on release 2.1: the ECO
stage's timing steps do not write the end-by-end table it reads. The
hand-off views of release 2.1 give the same port timing as release 2.0's
(``handoff-pe``).
