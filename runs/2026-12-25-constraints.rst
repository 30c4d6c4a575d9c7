Constraints and placement closure
=================================

The first placement stopped at its own stage checks, because ``check_setup``
found the ``rd_clk`` output without an output delay. ``rd_clk`` is the
forwarded clock, and the interface document gives it no budget against
``host_clk``, since the host times the readout against ``rd_clk`` itself. We
gave it the status outputs' budget (8 ns output delay, so 12 ns from
``host_clk`` at its pin), with rising edges checked against rising edges and
falling against falling. A plain output delay would hold the falling edge
of ``rd_clk`` to the next rising edge of ``host_clk``, half a period away.

The early sign-off run then failed only on the board drivers. Any driver, the
kit's weakest output pad as well as a 4x buffer, fails with "no
``[[timing.port]]`` gives its driver", because the locked limits name none.
With a ``[[timing.port]]`` entry for ``*`` with ``driver = "sg13g2_buf_4"``
in a scratch copy of the project's configuration, the same run passes. The
constraints model every board driver as ``sg13g2_buf_4``, and the
configuration now names that driver.

Both modes limit the clock paths to 0.22 ns with ``set_max_transition
-clock_path``. Sign-off allows 150 ps at the clock pins at the typical
corner, and the slew tables of the kit's buffers (``buf_4``, ``buf_8``,
``buf_16``) are 1.54 to 1.64 times slower at the slow corner over the loads
that a tree drives. 150 ps times 1.5 is 0.225 ns, which we round down to
0.22 ns at the slow corner.

The stage checks (``flow/checks.tcl``) were each seen to fail on a bad input
made from the placed database:

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - extra ``set_false_path -hold -from [get_ports no_such_port]``
     - ``get_ports no_such_port matches nothing``
   * - ``rd_clk`` output delays removed
     - ``check_setup reports unconstrained or unclocked timing``
   * - macro moved onto its neighbour
     - ``macros u_core.bins_a0_1.u_macro and u_core.bins_a0_0.u_macro overlap``
   * - macro moved by 1 nm
     - ``macro u_core.bins_a0_0.u_macro is off the manufacturing grid``
   * - macro set to PLACED
     - ``macro u_core.bins_a0_0.u_macro is not fixed (PLACED)``
   * - VDD pin of one ``nand2`` disconnected
     - ``1 supply pins are on no net``

The floorplan check counted only 319 of 3,858 flip-flops in the chains on
the first placement. Setup repair had moved some scan inputs behind
inverters that the logic already had, and the check followed buffers only.
It now follows inverters too and finds 964, 965, 964 and 965 flip-flops. It
fails on a DEF with ``bins_b1_0`` moved 20 um east (column, channel width,
east strip, halo intruders and the macro's routing blockages).

The project's own chain check (``scripts/scan_chains.py``) found chain 3
four bits short on the first routed layout. The host link has nine
falling-edge flip-flops (``high_data`` and ``high_valid``), and where one of
them followed a rising-edge flip-flop in the chain it took, at the falling
edge, the bit that its neighbour had taken at the rising edge of the same
cycle. The stitch now follows each clock pin up to its tree and counts the
inverters on the way, and within each tree it puts the falling-edge
flip-flops first::

  [INFO FLW-0957] 9 scan flip-flops take the falling edge.

Results
-------

Slow corner, ideal clocks, scan flip-flops, clock gates, 5% derates and the
specification's uncertainties, after detailed placement at 52.8%
utilization::

  [INFO FLW-0955] Chain 3: 965 flip-flops, 2 lockup latches, from _00676_ to
    u_core.u_host.u_command_fifo.g_entry\[3\].data\[5\]$_DFF_PN0_.
  [INFO FLW-0963] Stage checks passed on 3_place.odb: constraints, 12 macros, supplies.
  check_floorplan: placed design matches the floorplan and scan plan

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ns)
     - adc_clk WNS (ns)
     - host_clk WNS (ns)
     - stage checks
     - early sign-off
   * - first placement
     - 0.59
     - 3.70
     - 6.33
     - fail (``rd_clk``)
     - fail (sdc: driver)
   * - constraints fixed
     - 0.46
     - 3.78
     - 6.41
     - pass
     - fail (sdc: driver), partial with a driver entry

``rd_clk`` shows -5.94 ns before the tree, from ``host_clk`` through the
output mux select to ``rd_data``. With ideal clocks the generated clock has
no latency while the data path counts the pads, so this is not a placement
fault. It is +0.47 ns once the trees are built.

Not checked here: whether a 4x buffer is the right board driver (the
configuration has to name one), and the shift mode's ``check_setup``, which
the stage checks do not run.
