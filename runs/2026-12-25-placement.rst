First placement of the synthesized netlist
==========================================

The first layout was run on the netlist from synthesis (36,777 cells and 3,820
registers, synthesis slack -2.57 ns at the slow corner) with the
first-pass outline of the floorplan. The core is 2,395 um square, the die
3,135 um, and the layout went from the netlist to detailed placement in 39 s
on 8 threads.

Floorplan, ring and grid
------------------------

The twelve SRAMs were placed from the floorplan rules. The bins form two
columns 99.79 um apart, and the rows face each other over the two averager
channels. The templates sit at the west mouth of each channel with their pin
edges in line with the bins' pin edges::

  [INFO FLW-0913] u_core.bins_b0_0.u_macro at 1003.68 2207.52 R0
  [INFO FLW-0913] u_core.bins_b0_1.u_macro at 1003.68 1670.76 MX
  [INFO FLW-0913] u_core.tmpl_b_1.u_macro at 506.88 1863.54 MX
  [INFO FLW-0924] All 1312 macro supply pin shapes carry grid vias.
  [INFO FLW-0927] TopMetal2 wide-line spacing holds for 315 supply lines.

Core-wide Metal5 straps, parallel to the Metal1 rails, stopped the grid
builder (``PDN-0179 Unable to repair all channels``) in four variants of width,
snapping and connections. Metal5 now carries supply only over the SRAMs, where
it crosses their Metal4 pins, and the rails join TopMetal1 directly. This
differs from the planned core grid and is still open.

Placement timing
----------------

Without timing-driven global placement, the sequencer's held-off counter and
the LMS weights were spread across the core, with 0.16 to 0.19 pF on single
nets. Timing-driven global placement fixed that. Slow corner, ideal clocks,
scan flip-flops, 5% derates and the specification's uncertainties, after
detailed placement:

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ns)
     - adc_clk WNS (ns)
     - host_clk WNS (ns)
     - TNS (ns)
   * - plain global placement
     - -3.45
     - 3.06
     - 1.97
     - -307.69
   * - timing-driven global placement
     - -0.27
     - 4.30
     - 1.75
     - -76.19
   * - same, with repair after placement (stage 3_6, not in the flow yet)
     - 0.62
     - 4.30
     - 2.50
     - -67.49

The worst core_clk path now runs from ``gen_lane[1].u_canceller.error[5]`` to
``gen_lane[1].u_lms.weights[7]``. rd_clk shows -5.94 ns from host_clk to
``rd_data[0]``, which comes from the readout constraints and not from
placement. The TNS in the table counts that path as well.

Scan and checks
---------------

All 3,820 flip-flops became scan flip-flops, and the four chains hold 955
each. Chain 3 carries the two lockup latches, where it passes from the
core_clk tree to the adc_clk tree and from there to the host_clk tree.
scan_en got its own buffer tree during repair (640 leaf nets of at most 8
loads). The placed design passes the floorplan check at 53.0% utilization.

The stage checks stop the flow on the present constraints, because
``check_setup`` finds ``rst_n`` without an input delay and ``rd_clk`` as an
unconstrained endpoint. The picture, the DEF and the floorplan check were
made by hand from the same database.

Not checked yet: routing, clock trees, hold, IR drop and the shift mode's
timing.
