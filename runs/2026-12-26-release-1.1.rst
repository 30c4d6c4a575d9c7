Release 1.1
===========

Release 1.1 is commit ``16b518b``: release 1.0 with the tap hold, made as an
ECO on release 1.0's routed database and signed off as its own level,
``tarawa_abc_hold`` (runs/, tap hold ECO). Its layouts are those that commit
``5492aee`` builds; the commits between add documents and CI's two packages
(``patch`` and ``rsync``), and change nothing that ``make signoff`` builds.
Release 1.0 stays commit ``86089f8``, and release 1.1's commit builds and
signs it off too.

Clean build of the release commit
---------------------------------

``release-1.1`` cloned the repository, checked out ``16b518b`` beside the
locked limits, pointed ``build/`` at an empty folder, and ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

It built release 1.0's layout from the RTL (``make layout``), signed it off
with its own scripts and hand-off checks, then built release 1.1's patched
copy, its synthesis and the ECO on that layout (``make hold_layout``), and
signed off release 1.1 the same way. It took 111 minutes 47 seconds on the eight
threads of the flow and the sign-off jobs, and make reported no failed
target: both sign-off runs ended ``SIGNOFF PASS``, and every own script and
hand-off check of both levels passed.

Release 1.0's layout is rebuilt exactly
---------------------------------------

The release 1.0 layout of this build equals ``layout-n4``, the layout that
release 1.0 was signed off on: the final DEF is identical apart from its
generated-by line, and KLayout's layout comparison (``klayout.db.LayoutDiff``
on every layer, cell and shape) found the two GDS files identical in content;
the files differ only in their time stamps. The same comparison on release
1.0's GDS against release 1.1's reports a difference, as it must. The hand-off
netlist of release 1.0 has the sha256 that the integration note names
(``c2e1d2dacfee279d``), and its proof against the RTL passed again (3,278
compare points).

Release 1.1's layout equals ``eco-dev3``, the one that ``signoff-hold1``
judged: the ECO's figures file is the same but for the steps' run times, the
final DEF is identical, and the GDS files are identical in content.

Sign-off of release 1.0 (``tarawa_abc``)
----------------------------------------

::

  PASS  drc          3 of 3 items passed, 2207 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  lvs          23 of 23 items passed, 2436 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tarawa_abc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed on it, and so did the hand-off views, their read-back,
the views against flat timing and the netlist proof.

Sign-off of release 1.1 (``tarawa_abc_hold``)
---------------------------------------------

::

  PASS  frozen       7 of 7 items passed, 227 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  rtl          7 of 7 items passed, 737 s
          note: not a full proof: 395 of 14744 compare points rest on 20000 random cycles (...)
  PASS  lvs          23 of 23 items passed, 2232 s
  PASS  drc          3 of 3 items passed, 2416 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 987 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       10 of 10 items passed, 144 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_msps=399.75 ... synth_cells=36806 ... power_mw=38.807 period_ns=9.708 setup_slack_ns=0.4605 hold_slack_ns=0.10092 timed_endpoints=23480 ...
  SIGNOFF PASS tarawa_abc_hold: 32 passed; not applicable: rebuilt, levels

With ``--release`` the command skipped the kit's extra DRC rules; they ran
and found nothing in ``signoff-hold1`` on the same layout. The record check
compared 20 figures with ``runs/signoff.csv`` and passed. Every own script
passed (utilization 51.85%, ``core_clk`` insertion 2.903 to 3.054 ns,
``host_clk`` skew 0.494 ns, hold buffers 1.12%, chains of 965, 966, 964 and
965 flip-flops each flushed with 0 mismatches, and the rest). The views lay
within -4.5 to +6.5 ps (slow), -6.9 to +3.0 ps (typical) and -2.3 to +1.3 ps
(fast) of flat timing, and the hand-off netlist (sha256
``2da1c499b75eb1dc``, the one the integration note names) was proved equal
to the patched RTL.

CI
--

``ci-1.1`` ran ``.ci/run`` in a fresh clone of ``16b518b`` with an empty
``HOME``: the model's tests, the case check, release 1.0's ``signoff run
--only lock,design,bench,mutants,coverage``, the flow through detailed
placement with its checks, the early sign-off, both equivalence proofs, and
release 1.1's ``make hold_bench_ci`` (its patched copy and cases, then the
level's lock, design, bench, mutants and coverage) all passed, and make
reported no failed target, in 7 minutes 58 seconds. Outside this
repository's folder the lock check has nothing to compare and says so (N/A).

Figures against the README
--------------------------

Every figure of the README that this build measures came out as the README
gives it: for release 1.0 those of ``signoff-n4``, ``scripts-n4`` and
``handoff-n4`` (the record check's 20 figures within their bands, and the
same DEF, GDS and hand-off netlist), and for release 1.1 those of
``signoff-hold1``, ``scripts-hold1`` and ``handoff-hold1`` (the same 20
figures, the same layout, the same own-script and hand-off figures quoted
above, and the ECO's report but for run times). Two figures differ from the
earlier runs, neither quoted as a target: the sign-off steps' own times (DRC
2,416 s against 3,547 s, as ``--release`` skips the extra rules), and the
faults check's 144 s against 170 s.
