Clock trees
===========

The first tree stage met the functional constraints, but it built one tree
from the ``core_clk`` pad through both clock muxes. Their test inputs carry
``core_clk``, so the tree builder balanced the adc and host registers into the
``core_clk`` tree, and all three trees waited for the furthest register of the
host link. In the shift mode the high-phase readout registers missed their
outputs by 3.26 ns, because the readout muxes sat at the pads while their
registers stayed in the host link, with 0.5 pF of wire on each output.

Each fix went into the next run:

- The ten readout muxes, and the registers and scan muxes behind them, are
  placed at their pads before the tree is built (``flow/readout_place.tcl``).
- The test inputs of the two clock muxes are left open while the trees are
  built. Each mux stands at the core edge next to its own clock pad, and
  after the tree it takes ``core_clk`` straight from the pad through a chain
  of buffers along the core edge, at most 400 um apart. Taken from the
  nearest buffer of the ``core_clk`` tree instead, the test clock reached the
  host link 5.4 ns after the pad.
- The tree builder copied the clock muxes into the leaves, and the copies had
  no test input at all. It now makes no copies of cells in the clock network.
- The readout muxes share one buffer at the host clock mux and two leaves,
  which repair had taken out again. They are now kept (``set_dont_touch``).
- In test mode the tester strobes only ``rd_data[3:0]``. The shift
  constraints no longer time ``rd_data[7:4]`` and ``rd_valid``, whose
  half-cycle paths from the falling edge could not meet the tester's 10 ns.

The SRAM clock pins are built early by 1.03 ns (two-port) and 0.91 ns
(single-port), the macros' internal clock delay at the slow corner. The skew
in the table counts that delay.

.. list-table::
   :header-rows: 1

   * - run (slow corner, placement estimates)
     - core_clk insertion / skew (ns)
     - adc_clk
     - host_clk
     - func WNS core / rd (ns)
     - shift WNS (ns)
     - hold cells
   * - one tree through the muxes
     - 3.10 / 0.30
     - 2.49 / 0.21
     - 3.16 / 0.62
     - 0.40 / 0.35
     - -3.26
     - 1.00%
   * - readout at the pads
     - 3.73 / 0.30
     - 2.37 / 0.25
     - 3.71 / 0.41
     - 0.36 / 0.38
     - -0.03
     - 1.45%
   * - test inputs open, muxes copied
     - 3.44 / 0.37
     - 1.63 / 0.22
     - 2.77 / 0.95
     - 0.47 / 0.38
     - 13.2
     - 0.70%
   * - muxes at their pads, test clock from the tree
     - 3.10 / 0.22
     - 2.24 / 0.14
     - 3.28 / 0.46
     - 0.51 / 0.45
     - -1.35
     - 2.37%
   * - test clock from the pad, readout buffer at the mux
     - 3.10 / 0.18
     - 2.24 / 0.14
     - 2.90 / 0.51
     - 0.52 / 0.47
     - 0.56
     - 1.29%

The last row is the flow as it stands::

  [INFO FLW-0970] u_core.u_host_clock_mux.u_mux/A1 takes core_clk from the pad through 8 buffers over 3065.496 um.
  [INFO FLW-0981] repaired slow core_clk: 3024 registers at 2.924 to 3.103 ns, 20 SRAM pins at 2.020 to 2.146 ns, insertion 3.103 ns, skew 0.183 ns
  [INFO FLW-0983] shift: 562 hold buffers, 7976 of 618587 um2 of cells (1.29%)

A run with a lower slew aim for the tree (0.21 ns) and one with a looser
skew bound (0.45 ns) were no better: 3.77 ns of insertion, and the same tree.

Open: the trees are the tree builder's own, not the trunks that the
specification draws (``core_clk`` up the column channel, an L-shaped
``adc_clk`` trunk over the port registers). The insertion in the table is
counted from the port under placement estimates. On the extracted routed
layout our extraction puts 1.6 pF on the port net of each clock pad, and the
board driver then takes 1.6 to 1.9 ns before the pad, so insertion from the
port reads 4.7 ns there (see the routing record). Sign-off, on the final
layout, puts the mean ``core_clk`` arrival at 2.75 ns at the slow corner,
the port registers within 0.08 ns (adc) and 0.04 ns (host) of their mean,
and the clock pins' slew at 74 ps at the typical corner.
