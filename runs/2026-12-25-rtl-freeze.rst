RTL freeze and the final outline
================================

The RTL is frozen at commit ``c986d14`` (core RTL), the last commit that
changed ``rtl/``. Later RTL changes need a reason from a report, a review
or a failing test. None has been made since.

Utilization at the freeze
-------------------------

We measured utilization on the routed layout of the first outline (core
2,395 um, die 3,135 um), with ``make check_utilization`` on the DEF that the
first full sign-off read::

  core area 5729942 um2
  standard-cell area 624965 um2 in 44115 cells
  macro area 2432218 um2 in 12 macros
  utilization 53.35% against 52% at most
  FAIL utilization 53.35% is over the 52% target

The standard cells include the tree, repair, hold and decap cells and the
taps, but not the fill cells. At 52% the cells and SRAMs need 5.879 mm2,
which is a core of 2,425 um a side. We rounded it up to 2,430 um, because
repair on a wider core adds a few buffers, so the die is now 3,170 um. The
macros are placed from the east and north edges of the core, so the extra
35 um goes to the west strip and the south strip.

.. list-table::
   :header-rows: 1

   * - outline
     - core (um)
     - die (um)
     - cell area (um2)
     - utilization
   * - first outline, routed
     - 2,395
     - 3,135
     - 624,965
     - 53.35%
   * - freeze outline, routed (``fe9a431``)
     - 2,430
     - 3,170
     - 623,647
     - 51.83%

Wells beside the column channel
-------------------------------

The first full sign-off, on the first outline, failed DRC on the wells only::

  fail rule/NBL.c: 33 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
  fail rule/NBL.d: 413 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
  fail rule/NW.b1: 411 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

Every marker lay on the short edges of the bin SRAMs that face the column
channel (x = 1,689.7 and 1,788.6 um). That channel has no halo, and the rows
stopped only two sites (0.96 um) short of the macros, so the cells' wells came
within 0.72 um of the SRAMs' wells and buried layer. The rows now stop eight
sites (3.84 um) short, which leaves 3.6 um against the widest of the three
rules (3.2 um). The channel keeps 92 um of rows.

The same run also showed four faults of the project's configuration and
flow, mended before the next run: the lockup latches' nets had the latches'
own names, which stopped sign-off's netlist reader (gate simulation, power,
drop, equivalence and parasitics could not run); the pad cells were given as
macros, whose inout pad model stopped the mutant bench from building; the
output pads lacked their ``[[timing.macro_pin]]`` entry; and the crossings and
lockup latches were not listed. Its LVS passed (22 of 22 items), and its
routing check failed only on the bond-pad port shapes, which
``signoff/pending`` lists.

Not checked here: the recommended pad rules (``Pad.fR``, exit length of the
metal at each bond pad), which the kit's deck reports at every pad
(554 markers on Metal2, 80 on each of Metal3 to TopMetal1, 113 on TopMetal2).
Sign-off does not count them, and the bond pads are placed as the platform
places them.
