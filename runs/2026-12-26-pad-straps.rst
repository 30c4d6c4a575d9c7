Supply pads strapped to the core ring
=====================================

The integration note's supply table, written from the static IR analysis of
the freeze layout, showed the core supply pads sharing their current very
unevenly: the west VDD pad (pin 6) carried 56% of VDD, and the south VDD pads
at pins 27 and 34 carried 0.04 mA each.

Cause
-----

The ring was built with ``add_pdn_ring ... -connect_to_pads``, which joins
each pad cell's TopMetal1 supply rail to the ring by a strap on the layer
above, TopMetal2. On the west and east edges the ring's side is TopMetal1, so
the straps land on it through a via: we counted 57 VDD straps on the west
edge. On the north and south edges the ring runs on TopMetal2 itself, the
grid generator treated it as an obstruction, cut each strap 2 um short and
dropped it. Rebuilding the grid on a copy of the freeze database gave the
same result, with this trace for one pad::

  Adding shape VDD (1495.3300, 280.0000) - (1508.6600, 344.4400) on TopMetal2.
  Removing shape ...; Adding shape VDD (1495.3300, 280.0000) - (1508.6600, 330.4400) on TopMetal2.
  Removing shape VDD (1495.3300, 280.0000) - (1508.6600, 330.4400) on TopMetal2.

The north and south pads therefore reached the ring only through the pad
cells' abutted rails, which run to the corners. The outer pads of the south
edge (pins 25 and 36) fed that rail, and the two between them sat at the
same voltage and carried nothing. The analysis sets up every pad alike (each
source is its bond pad, abutting the pad cell's supply pin), so this is the
layout and not the analysis.

Fix
---

``flow/pad_straps.tcl``, run after the grid, gives each north and south pad
cell a 20 um TopMetal2 strap from its vdd rail (through a TopVia2 array) to
the far edge of the VDD ring, which is the same layer, and a TopMetal1 strap
from its vss rail under the VDD ring to the VSS ring (through a TopVia2
array), placed clear of the core's TopMetal1 straps. The TopVia2 arrays use
the grid generator's cut size and pitch. The floorplan stage reports::

  [INFO FLW-0935] 40 north and south pad cells are strapped to the core ring.
  [INFO FLW-0927] TopMetal2 wide-line spacing holds for 356 supply lines.

Results
-------

Current of each core supply pad in the sustained workload, from sign-off's
static analysis (integration note, Supplies). The freeze column is
``signoff-freeze``; ``layout-n3`` is the first layout with the straps
(run ``check-n3``: sign-off without the function groups, stopped before
its DRC and LVS had finished).

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - supply
     - freeze (mA, share)
     - ``layout-n3`` (mA, share)
   * - 6
     - west
     - VDD
     - 11.32, 56%
     - 4.96, 24%
   * - 25
     - south
     - VDD
     - 2.97, 15%
     - 3.03, 14%
   * - 27
     - south
     - VDD
     - 0.04, 0%
     - 2.27, 11%
   * - 34
     - south
     - VDD
     - 0.04, 0%
     - 2.16, 10%
   * - 36
     - south
     - VDD
     - 3.01, 15%
     - 2.55, 12%
   * - 76
     - north
     - VDD
     - 2.93, 14%
     - 6.10, 29%
   * - 16
     - west
     - VSS
     - 10.59, 52%
     - 6.23, 30%
   * - 26
     - south
     - VSS
     - 0.89, 4%
     - 2.15, 10%
   * - 28
     - south
     - VSS
     - 0.01, 0%
     - 1.91, 9%
   * - 35
     - south
     - VSS
     - 0.03, 0%
     - 2.17, 10%
   * - 37
     - south
     - VSS
     - 2.42, 12%
     - 2.28, 11%
   * - 61
     - north
     - VSS
     - 6.36, 31%
     - 6.33, 30%

.. list-table::
   :header-rows: 1

   * - static drop at sign-off
     - freeze
     - ``layout-n2`` (no straps, ``check-n2``)
     - ``layout-n3``
   * - VDD
     - 0.30% (3.55 mV)
     - 0.21% (2.55 mV)
     - 0.11% (1.29 mV)
   * - VSS
     - 0.21% (2.57 mV)
     - 0.20% (2.42 mV)
     - 0.14% (1.72 mV)

The west and north pads still carry more than the south ones, since the
south edge has four of each supply between the core_clk, reset, test and
ADC flag pads, and the east edge has none (specification, Pads).

Not covered
-----------

The IR analysis treats each pad cell as a short from its bond pad to its
rails, so the pad cell's own resistance and its current rating are not
judged. The router's checker passed on the new straps in ``check-n3``, and
the kit's DRC deck in ``signoff-n4``, whose layout has the same grid.
