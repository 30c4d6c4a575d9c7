Readout pins in scan shift
==========================

The shift constraints held every output to the tester's 10 ns against
``core_clk`` except ``rd_data[7:4]`` and ``rd_valid``, which a false path
took out of timing because the tester strobes only the scan outputs
``rd_data[3:0]``. That exception rested on the test program alone.

We read the paths first, timing the freeze layout with sign-off's
parasitics and the shift constraints without the false path. They are
half-cycle paths: a falling-edge readout register, launched at 20 ns,
through its DDR output mux and the 30 mA pad into 10 pF, captured at 40 ns
with 10 ns of output delay::

  20.000   20.000   clock core_clk' (rise edge)
   ...
  23.631 ^ u_core.u_host.high_data[4]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
  24.164 ^ u_core.u_host.high_data[4]$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
  24.570 ^ u_core.u_host.u_rd_data_mux_4/X (sg13g2_mux2_2)
  28.944 ^ pad_rd_data_4/pad (sg13g2_IOPadOut30mA)
  29.700   data required time
   0.756   slack (MET)

They met the budget at every corner with no change to the RTL or the
layout, so the false path was removed (``flow/constraints/shift.sdc``) and
nothing replaced it. The flow now times and repairs these paths with the
others, and the interface document says that every output is settled within
the tester's window in test mode.

.. list-table::
   :header-rows: 1

   * - worst of rd_data[7:4] and rd_valid, shift mode
     - freeze layout, no false path
     - ``signoff-n4``
   * - setup, slow corner
     - +0.756 ns (``rd_data[4]``)
     - +1.223 ns (``rd_data[6]``)
   * - hold, fast corner
     - +2.410 ns (``rd_valid``)
     - +2.370 ns (``rd_valid``)

In ``signoff-n4`` the readout outputs are the worst shift setup paths of the
chip; the worst register path in shift has +15.3 ns. The shift
constraints hold no path exception now, and the notes of sign-off's
exceptions check name only the functional constraints' readout multicycles,
whose bench check the constraints cite.
