host_clk skew and the falling-edge readout registers
====================================================

The first layout with the pad straps (``layout-n3``) missed the 0.6 ns skew
target in the host_clk domain, by the project's own clock check on
sign-off's slow parasitics (``scripts-n3``, with those of ``record-n3``, a
recorded sign-off run that was stopped after its IR check when
``layout-n4`` replaced the layout)::

  host_clk flops 427 pins, insertion 1.882 to 2.496 ns, skew 0.614 ns
    (early u_core.u_host.low_valid$_DFF_PN0_/CLK, late u_core.u_host.high_data[0]$_DFF_NN0_/CLK)
  FAIL host_clk flops: skew 0.614 ns over 0.6 ns

The check takes the rising edge at each clock pin, and for a falling-edge
register that comes from the clock's falling edge, less half a period. The
input pad passes host_clk's falling edge in 0.719 ns and its rising edge in
0.139 ns at the slow corner, so the nine falling-edge readout registers
(``high_data``, ``high_valid``) sit 0.58 ns behind the tree on that count
alone. The nine rising-edge readout registers beside them (``low_data``,
``low_valid``) were the earliest of the domain, at 1.882 to 1.955 ns, with
every other register at 2.011 ns or later. The freeze layout passed at
0.539 ns with the same pair of groups at its ends.

After the tree is built, ``flow/readout_clock.tcl`` now gives the rising-edge
readout registers a buffer on their clock, one for each tree net that feeds
them (five in ``layout-n4``). The flow restarted from the tree stage on the
placement of ``layout-n3``::

  [INFO FLW-0969] Rising-edge readout registers take their clock through 5 buffers.
  host_clk flops 427 pins, insertion 1.997 to 2.494 ns, skew 0.497 ns
    (early u_core.u_host_reset.stage1$_DFF_PN0_/CLK, late u_core.u_host.high_valid$_DFF_NN0_/CLK)
  PASS clock insertion and skew

The ``layout-n3`` column comes from ``record-n3`` and ``scripts-n3``, the
``layout-n4`` column from ``timing-n4`` and ``scripts-n4``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout-n3``
     - ``layout-n4``
   * - host_clk skew, slow corner
     - 0.614 ns
     - 0.497 ns
   * - core_clk skew with the SRAMs
     - 0.160 ns
     - 0.159 ns
   * - sign-off setup, functional, slow
     - +0.463 ns
     - +0.460 ns
   * - sign-off hold, functional and shift, fast
     - +0.109 and +0.103 ns
     - +0.101 and +0.102 ns

The readout window at the pins moves by the buffers' delay on the
rising-edge half; the integration note gives it for the release layout.
