TopVia2 cuts over the VDD pads, and the kit's decks on the pad ring
===================================================================

Sign-off's DRC takes the kit's pad cells as black boxes: it checks spacing
and shorts to their metal, but not the design's shapes against a cell's own
contents. The GDS of ``3c94477`` broke the kit's TopVia2 width and spacing
rules (TV2.a, TV2.b) at the VDD pads of the north and south edges, where the
VDD pad strap's cut array lay over the pad cell's own cuts. The strap now
lands on the pad's TopMetal2 piece without cuts of its own, and an own check
runs both of the kit's decks on the pad ring with the pad cells' contents.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - ``rebuild-4.0d``
     - ``make layout`` in a fresh clone of ``3c94477`` on 8 threads. Final
       DEF SHA-256 ``aef65889...c861``, byte for byte ``layout-4.0d``'s.
   * - ``padring-4.0d``
     - ``make check_pad_ring_drc`` (``707d5a9``) on ``rebuild-4.0d``'s GDS,
       4 decks at once on 2 threads each.
   * - ``layout-4.0e``
     - ``make layout`` in a fresh clone of ``61102c5`` on 8 threads. Final
       DEF SHA-256 ``903692f3...cbb7``. It differs from ``layout-4.0d``'s in
       five lines, the five TopVia2 arrays of the VDD pad straps, and in
       nothing else: placement, routing, fill and timing are those of
       ``layout-4.0d``.
   * - ``padring-4.0e``
     - ``make check_pad_ring_drc`` on ``layout-4.0e``'s GDS, as
       ``padring-4.0d``.
   * - ``signoff-4.0f``
     - full sign-off without ``--release`` of ``layout-4.0e`` in its clone at
       ``61102c5``, ``-j 8``.
   * - ``rebuild-3.1b``
     - ``make layout`` in a fresh clone of ``b515510`` (release 3.1) on 8
       threads.
   * - ``padring-3.1``
     - ``make check_pad_ring_drc`` of ``707d5a9`` on ``rebuild-3.1b``'s GDS.

The fault
---------

Each pad cell of the north and south edges gets a 20 um TopMetal2 strap
from its TopMetal1 vdd rail to the VDD ring (runs/, pad straps). The strap
joined the rail through an array of 0.9 um TopVia2 cuts at 1.96 um pitch
over the rail. The VDD pad cell (``sg13g2_IOPadVdd``) already has a
TopMetal2 piece of its vdd pin over that rail, from 7.5 to 72.5 um across
and 141.5 to 156.5 um up, joined to it by 7 by 32 cuts of its own at 2 um
pitch. Its abstract shows the piece as a pin shape and not the cuts. In the
five VDD pads of those edges (one north, four south) the two arrays
overlapped: cuts merged into shapes wider than 0.9 um (TV2.a) or stood
closer than 1.06 um (TV2.b). The other pad cells have no TopVia2 above
130.45 um and no TopMetal2 above 132.5 um, so their arrays are clean.

``flow/pad_straps.tcl`` now looks for TopMetal2 of the pad's vdd pin over
the rail. Where it finds it, the strap must lie across that piece (else the
flow stops with FLW-0936) and draws no cut; elsewhere it draws the array as
before. ``layout-4.0e``'s floorplan log: "40 north and south pad cells are
strapped to the core ring, 5 of them through their own TopVia2 cuts."

The check
---------

``scripts/pad_ring_drc.py`` cuts four strips from the final GDS, each from a
die edge to 2 um short of the core (368 um), keeping the hierarchy, and runs
the kit's ``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc`` on each. The kit's
cells break many of the decks' rules on their own (for example CntB.h1 and
TV1 in the I/O cells, Pad.fR and Pad.kR at the bond pads, Seal.n in the
seal ring), so the same strips are cut from a copy whose top cell holds
only the I/O cells, bond pads and seal ring, and run again. A marker counts
unless the same rule marks an overlapping place in the same cell of that
copy. Markers of the top cell within 2 um of the cut edge, and markers in
cut copies of the design's via and fill cells, are listed apart. A deck
that does not finish, or a report that can't be read, fails the check.

On ``rebuild-4.0d`` the check failed, as it should on that GDS::

   pad ring DRC: south strip, main deck: 1190 markers; apart: 1287 of the kit's cells alone, 0 within 2.0 um of the cut edge
     TV2.a: 560, at (1957.410, 288.320); (1951.530, 288.320); (1947.550, 288.320) ...
     TV2.b: 630, at (1948.510, 288.345); (1952.450, 288.345); (1946.550, 288.320) ...
   pad ring DRC: north strip, main deck: 392 markers; apart: 1155 of the kit's cells alone, 2 within 2.0 um of the cut edge
     TV2.a: 140, at (784.550, 2455.550); (788.550, 2455.550); (786.550, 2455.550) ...
     TV2.b: 252, at (799.450, 2455.550); (789.550, 2455.550); (791.510, 2455.575) ...
   pad ring DRC: FAIL, 1582 markers

The maximal deck and the west and east strips gave no counted marker. To
see whether the matching against the kit's copy hid anything, the markers
of ``padring-4.0d`` were counted by cell and rule in both copies. The counts
differ only in TV2.a and TV2.b (the fault), in TM2.a at the north strip's
cut edge, and in clipped copies of fill and pad-strap via cells at the cut
edges; every other cell and rule has the same count in both, so no marker
of the layout's own was taken for the kit's. Each deck took 3 to 8 minutes;
the whole check about 17 minutes.

The check does not replace sign-off's DRC: its strips leave out the core,
and the kit's cells' own markers are not judged.

On ``layout-4.0e`` the check passed (``padring-4.0e``): no counted marker
on any strip with either deck. The kit cells' own markers and the cut-edge
markers are those of ``padring-4.0d`` in number, rule and cell::

   pad ring DRC: south strip, main deck: 0 markers; apart: 1287 of the kit's cells alone, 0 within 2.0 um of the cut edge
   pad ring DRC: north strip, main deck: 0 markers; apart: 1155 of the kit's cells alone, 2 within 2.0 um of the cut edge
   pad ring DRC: west strip, main deck: 0 markers; apart: 1186 of the kit's cells alone, 42 within 2.0 um of the cut edge
   pad ring DRC: east strip, main deck: 0 markers; apart: 1467 of the kit's cells alone, 24 within 2.0 um of the cut edge
   (maximal deck: 0 markers on each strip)
   pad ring DRC: PASS, no marker of the layout's own on 4 strips with both decks

Sign-off of the mended layout
-----------------------------

``signoff-4.0f`` judged ``layout-4.0e`` whole without ``--release`` in 64
minutes::

   SIGNOFF PASS tarawa_abc_1p: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its DRC (the kit's main and extra rules) and LVS (24 of 24) pass, and its
figures equal ``signoff-4.0e``'s: setup +0.551 ns, hold +0.102 ns, core
power 21.71 mW, static drop 1.478 mV (0.123%), and the record check 21 of
21 against ``layout-4.0d``'s row. Its DRC note says 987 markers inside black
boxes were not counted, where a bond pad meets its I/O cell (Pad.fR). Our
other own scripts on ``layout-4.0e`` with its outputs all pass
(``scripts-4.0e``). The fill timing and the hand-off views were not run
again: the layout differs from ``layout-4.0d`` only in the five cut arrays,
which carry no signal, so ``fill-4.0d`` and ``handoff-4.0d`` stand for
timing, while the hand-off GDS of ``layout-4.0d`` holds the faulty cuts.

``signoff/tarawa_abc_1p.toml`` now sets ``extra_rules`` under ``[decks]``,
so that a ``--release`` run of this design also runs the kit's extra rules,
which it would otherwise leave out over 10,000 cells.

Release 3.1
-----------

Release 3.1 draws its pad straps with the same script, and ``rebuild-3.1b``
rebuilt its layout byte for byte. ``padring-3.1`` fails it the same way,
with 1,582 TV2.a and TV2.b markers at its five north and south VDD pads::

   pad ring DRC: south strip, main deck: 1190 markers; apart: 1339 of the kit's cells alone, 45 within 2.0 um of the cut edge
     TV2.a: 560, at (2326.410, 288.320); (2320.530, 288.320); (2316.550, 288.320) ...
     TV2.b: 630, at (2321.450, 288.345); (2325.450, 288.320); (2313.590, 288.320) ...
   pad ring DRC: north strip, main deck: 392 markers; apart: 926 of the kit's cells alone, 0 within 2.0 um of the cut edge
     TV2.a: 140, at (891.550, 2930.550); (895.550, 2930.550); (893.550, 2930.550) ...
     TV2.b: 252, at (902.450, 2930.575); (894.590, 2930.550); (906.450, 2930.550) ...
   pad ring DRC: FAIL, 1582 markers

Release 3.1 is not laid out again, and its DRC row is a miss.

Open
----

- Sign-off's DRC still takes the pad cells as black boxes; the own check
  stands in there, and only on the pad ring's strips.
- The kit cells' own markers are matched by cell, rule and place against a
  copy of the kit's cells alone. A marker of the design's at the same place
  and rule as one of the kit's would be taken for the kit's; the counts by
  cell and rule in ``padring-4.0d`` show none, but the check does not prove
  it in general.
- The hand-off GDS and the fill timing were not rebuilt from
  ``layout-4.0e``.
