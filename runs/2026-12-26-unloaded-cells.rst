Cells that drive nothing
========================

The hand-off notes of the freeze layout counted three clock leaf buffers
among the drivers that sign-off's parasitics left unannotated. Counted
directly on the freeze DEF, one standard cell drove nothing: a leaf of the
``host_clk`` tree. The other unannotated drivers are the 256 unused read
outputs of the bin SRAMs' B ports, which are macro pins, not cells.

Cause
-----

After the trees are built, ``flow/readout_clock.tcl`` moves the select pins
of the ten readout muxes off the ``host_clk`` tree onto a buffer of their
own. In the freeze layout all the loads of ``clkbuf_leaf_28__00672_`` were
such selects, so the leaf was left with a net and no load from the tree
stage on (``4_1_cts.odb``) to the final database.

Fix
---

The same step now removes every buffer or inverter whose net it left without
a load, and repeats upwards while that leaves the buffer above without one
(``flow/unloaded_buffers.tcl``)::

  [INFO FLW-0976] Removed 0 clock buffers that drove nothing:

In ``layout-n3`` and ``layout-n4`` the tree builder happened to share every
such leaf with other registers, so nothing was left to remove. Run on the freeze tree
database, the same procedure removed ``clkbuf_leaf_28__00672_`` and nothing
else.

``scripts/unloaded_cells.py`` (``make check_unloaded_cells``, one of the
own sign-off scripts) reads the routed DEF and the cell LEF and fails on any
standard cell none of whose outputs drives a load; antenna diodes do not
count as loads. Seen to fail on the freeze DEF::

  standard cells with outputs 44071, driving nothing 1
  clkbuf_leaf_28__00672_ (sg13g2_buf_8) drives nothing
  FAIL 1 standard cells drive nothing

On the release layout (``scripts-n4``)::

  standard cells with outputs 43814, driving nothing 0
  PASS every standard cell drives a load

.. list-table::
   :header-rows: 1

   * - layout
     - standard cells driving nothing
   * - freeze
     - 1 (``clkbuf_leaf_28__00672_``)
   * - ``layout-n4`` (release)
     - 0
