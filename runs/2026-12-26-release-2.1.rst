Release 2.1
===========

Release 2.1 is commit ``53ceacd``. Its layout is release 2.0's base layers
with the push error ECO (``eco-p1``): the ECO stage's scripts are those of
``cc2973f``, and the commits after it add the picture, the proofs, documents
and records, none of which changes what ``make push_error_eco`` builds.

Release 2.1 is the same set of views as release 2.0's for the ECO's layout,
with the mask comparison of its GDS against release 2.0's. At its commit, its
sources are patches on release 2.0's (``eco/push_error/README.rst`` there):
the RTL change is one register and one term, and the model, case generator
and bench are patched to match. Its layout is a scripted stage on release
2.0's final database (``eco/push_error/layout``) that finds the four design
pins by query, picks the spare island on the ungated ``core_clk`` root
nearest them, checks every net that gains a load against the fanout limit of
8 before any edit, rewires four of the island's cells, routes the changed
nets, and finishes as release 2.0 does. In that commit's integration note,
the last section and the generated parts describe the change, the changed
layers and the used cells. The design review's rows G1 to G7 give the plan's faults and what
covers each.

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

Open items at release 2.1
-------------------------

These are the open items of releases 1.0 to 2.1 as release 2.1 left them,
each still true unless it says closed. Release 3.0's own items are in its
record.

- Release 2.1's bench can't name the cycle from which a new ``push_error``
  applies (design review, G3), nor aim a push at the cycle in which a
  readout starts: a scratch fault that used the setting one core cycle late
  passed every run, because the interface gives the latency into the core
  only as a window. ``make push_error_proofs`` proves both rules on the
  patched RTL instead, and its four controls end in counterexamples
  (``proofs-pe``). The proof stops at the error flag, and the ``host_error``
  synchronizer and the header counts are left to the bench.
- The ``push_error`` case writes the setting's bit through STEP, QUIET, COUNT
  and TEMPLATE packets and checks that they leave it alone; READOUT and
  dropped packets are not checked for that. In the ``hold`` case only HOLD
  ``6 6 0`` shows the new bit, since ``6 B D`` and ``6 E 8`` land while
  ``host_error`` is already high.
- Sign-off's bench takes at most twelve runs. At level
  ``tarawa_abc_push_error`` the ``push_error`` run opens with the whole
  ``first_record`` case and takes its place, and at both levels
  ``domain_resets`` takes the place of the second ``first_record`` run from
  a random start, whose N = 1 record it opens with.
- The fault list of the new logic keeps both readings of "the error not
  cleared at the readout start": never cleared (caught by seven runs, most of
  them release 2.0's) and cleared at the request (caught by ``push_error``
  alone).
- ``domain_resets`` leaves out pushes and packet ends between the core's
  release and the third ``core_clk`` edge after a restart (the interface
  allows either outcome there), a readout cut by a sweep reset shows at most
  11 bytes, and no run pauses a stream without a reset or stops ``host_clk``
  inside a frame.
- The used island lies 918 um from the error flag, so the error flag's old
  next-state net now runs to the island and back: 916 um on a ``nand2_1``
  with 1.64 ns of slew at the slow corner, under the 2.5 ns limit
  (``eco-p1``). The spare ``inv_2`` drives the 922 um back.
- Metal fill is written again over the whole die by the same step as in
  release 2.0. It comes out the same everywhere but round the rerouted nets
  (``mask-p1``), and fill on Activ and GatPoly is identical, but the step is
  not confined to a window.
- The used island's high tie now drives nothing; its net stays, without
  wires, for a later change.
- With a used-cell list the spare check reports a reach over 400 um as a
  note, since a used island is lost on purpose. Removing ``chana0`` leaves the
  reach at 388 um, but 28 of the 42 islands would each take it past 400 um.
- The spare reach is 388 um (``scripts-pe``), over the plan's aim of 300 um.
  The 42 islands that the utilization budget allows leave the west strip's
  edge that far from an island; the spare check fails only past 400 um.
  Utilization is 51.99%, 0.01 point under the 52% bar, so the budget can't
  take another island on this outline.
- Liberty allows eight loads on a tie cell, so each island's low tie takes
  ``D`` and seven gate inputs and its high tie ``RESET_B`` and four (the AOI
  and the inverter), where the plan had every gate input low.
- The ``core_clk`` tree's depth moves by up to 0.9 ns with small changes of
  the island set (runs/, spare cells). Release 2.0's tree is within the
  specification but close to it: insertion 3.438 ns against 3.5 ns, skew
  0.582 ns against 0.6 ns, ``host_clk`` skew 0.579 ns (``scripts-s6``).
  Release 2.0's lower setup margin than release 1.1's did not come from the
  tree: its ten worst paths, in lane 3's weight update, lost it to data delay
  on one buffered fan-out net, and the deeper tree gave back 0.07 to 0.10 ns
  (``split-s6``, ``split-hold1``; runs/, push error ECO).
- Closed by ``signoff-pe``: a metal-only change has now been made on release
  2.0, with the frozen table of design review F4. The frozen check does see
  fill cells there: ``base_layers`` failed on a copy of the final DEF with
  one decap cell swapped for a fill cell (``frozen-probe``). The earlier note
  that it leaves them out came from release 1.1's ``placement`` table.
- Closed by ``signoff-m1`` and ``signoff-pe``: ``domain_resets`` resets each
  clock domain alone, with the other two carrying traffic.
- Sign-off's structure, equivalence and RTL checks asked for no entry for the
  spare cells (they passed with the spares in the netlist, ``signoff-s2`` and
  ``signoff-s6``), so the configuration names none. Our own check of cells
  without a load leaves out ``spare_*``; the spare check holds their ties
  and outputs instead.
- The placement of the hold at the LMS update's enable (design review, E1)
  changes no pin in this chip, since the updates it treats differently are
  all zero with 1,024-sample templates. It is proven so (``make
  hold_proofs``, with ``scan_en`` low), and its deliberate fault is listed in
  ``tests/faults/unseen.txt`` rather than among the level's faults.
- The bench shows that a HOLD reaching the core in a record's start cycle is
  handled as a STEP there, and the proof shows that it applies from the next
  record; the bench alone can't name the cycle, and its record-start parts
  hold only at the bench's own clock periods.
- Closed by ``bench-2.0``: HOLD with mode 1 templates, HOLD in test mode and
  a HOLD on the third ``host_clk`` edge after reset now run. In test mode the
  memories are off, so that case checks only which HOLD packets are taken or
  dropped, against the bench's own counts.
- Mutants 24, 92 and 100 of sign-off's draw survive the bench (29 of 30 and
  18 of 20 are caught). No directed case can catch 24: its only effect comes
  before the reset's first falling edge, which every pin sequence gives both
  copies. ``make mutant_proofs`` proves that all three change no pin
  (``proofs-2.0``).
- Sign-off's RTL check leaves 398 of its 14,744 compare points (products,
  residuals and LMS weights) to 20,000 random cycles. Our proof of the
  synthesized netlist against the RTL and sign-off's proof of the routed
  netlist against the synthesized one cover them, and ``make
  equivalence_fault`` shows that the first finds a gate swapped inside a
  product unit.
- Closed by ``corr-s6``: the constraints now take the arcs of the
  ``test_mode`` muxes that the constant select turns off out of timing, and
  our routed timing lies within 3 ps of sign-off's at every port path, so
  ``scripts/timing_correlation.py`` passes.
- The locked size limit (``cells = 60000``) is twice the requirement's "about
  30,000 cells". It is looser, so it passes (35,198 logic cells) and
  stands in no pending row, but it does not state the requirement.
- The clock trees are the tree builder's, not the trunks that the plan drew.
  A trunk for ``core_clk`` was built and measured and gave nothing for its
  cost (runs/, clock trunk). The specification describes the trees as built.
- The routed layout is extracted by OpenROAD in place of the router's own
  extraction, which gave 5% more capacitance than sign-off's and port paths
  up to 139 ps apart (runs/, correlation; ``tools/README.rst``).
- Neither extraction prices the bond pads' own metal, about 0.1 pF each.
- IOVDD and IOVSS have no IR analysis, since they feed no cell that sign-off
  loads; the integration note gives each I/O supply pad an even share.
- With ``--release`` the sign-off command skips the kit's extra DRC rules on a
  design of this size; they ran and passed in ``signoff-s6`` on release 2.0's
  layout and in ``signoff-pe`` on release 2.1's.
- The kit's deck reports its recommended pad rule ``Pad.fR`` at every bond
  pad (987 markers, all recommended-rule categories), since the bond pads
  meet the pad cells only at their 3 um pins. Sign-off does not count
  recommended rules, and the bond pads are placed as the platform places
  them.
- The hand-off Liberty views leave out exceptions given with ``-through`` or
  ``-to``. At every port they lie between 7 ps tighter and 2 ps kinder than
  flat timing at all three corners (``handoff-pe``; 6 ps tighter at worst in
  ``handoff-s6``).
