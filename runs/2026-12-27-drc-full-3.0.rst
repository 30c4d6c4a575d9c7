The kit's full DRC deck on release 3.0's GDS
============================================

Release 3.0's release run signed off with ``--release``, which leaves out
the kit's extra DRC rules on a design of over 10,000 cells. They had run only
on ``layout-p8``, whose readout clock leaves and fill grid differ from the
release. A receiver runs the whole deck on the GDS that it gets, so we ran
sign-off's DRC without ``--release`` on the exact release layout.

The layout is the one that ``release-3.0`` built and judged. Its final DEF
has the same SHA-256 as ``layout-p10``'s (``4ef6e6de...c635``), and the GDS
is the release's own merged ``tarawa_abc.gds`` (``3161cd97...b6b9``). The
run ``drc-full-3.0`` used the configuration of ``91acc42``::

   signoff run signoff/tarawa_abc_125.toml --only drc -j 8 \
     -D layout=RELEASE/flow/final -D synth=RELEASE/synth --out build/drc-full-3.0

It took 1 h 11 min 35 s of wall clock (sign-off gives 4,291 s for the check)
and at most 9.0 GB. Most of it is the extra rules' first table, which runs on
one core. The verdict::

   PASS  drc          3 of 3 items passed, 4291 s
   deck: ran 863 KLayout rules, density
   not counted: 987 markers inside black boxes, where a bond pad meets its
   I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. list-table:: Rules run and markers by table
   :header-rows: 1
   :widths: 30 15 15 40

   * - table
     - rules
     - markers
     - note
   * - main deck (front end)
     - 41
     - 0
     -
   * - main deck (back end)
     - 541
     - 987
     - all Pad.fR: M2 554, TM2 113, M3, M4, M5 and TM1 80 each
   * - wells
     - 9
     - 0
     -
   * - density
     - 7
     - 0
     - every 800 um window over 25% (worst 26.45%, Metal2)
   * - extra rules, tables 0 to 5
     - 272
     - 0
     - the tables that ``--release`` skips
   * - total
     - 870 (863 by sign-off's count of KLayout rules)
     - 987, none counted
     -

The 987 Pad.fR markers are the recommended rule on the bond pad's edge over
its I/O cell. They lie inside the kit's pad and bond-pad cells, which sign-off
treats as black boxes and does not count, and they are the same markers that
releases 2.x listed (release 2.1 record, open items). No marker lies in our
own drawing, so nothing is listed in ``signoff/pending`` and nothing is
waived.

Not checked here: the deck's rules inside the SRAM, I/O and bond-pad cells,
which sign-off reads as the kit's black boxes, and LVS, which the release run
passed (22 of 22) and which this run did not repeat.
