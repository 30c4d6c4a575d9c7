Full sign-off at the freeze outline
===================================

The freeze layout (core 2,430 um, commit ``fe9a431``, built with
``make layout``) was signed off twice. The first run (``snap3``) started with
the configuration of that commit and failed four checks that the
configuration, not the layout, caused. They were mended in the configuration
alone, and the second run (``signoff-freeze``, configuration of ``d412235``,
``--record``) judged the same DEF and GDS.

First run
---------

::

  FAIL  structure    5 of 6 items passed
        fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_3_130, scan_lockup_3_538
  FAIL  crossings    3 of 4 items passed
        fail unlisted/func: 826 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core.u_adc_reset.stage2 (adc_clk), ...
  FAIL  equiv        4 of 6 items passed
        fail outputs: 4 of 12 outputs differ from the synthesised netlist: rd_data[0], rd_data[1], rd_data[2], rd_data[3]
  FAIL  rtl          3 of 6 items passed
  PASS  lvs          23 of 23 items passed
  PASS  drc          3 of 3 items passed

The lockup latches are allowed with their reason. The crossings are listed
by scheme: the reset through each domain's synchronizer, the Gray pointers
and the ready, error and core-release levels as synchronizers, and the FIFO
entries as qualified data. Both checks then passed on this layout
(8 of 8 and 7 of 7). The equivalence checks compared the scan paths, which the
RTL does not have. With scan declared as inserted at layout, and
``scan_en`` and ``test_mode`` held low, ``equiv`` passed 6 of 6 and ``rtl`` 7
of 7. The chains themselves are tested by the scan shift simulation.

The row change of the RTL freeze record worked: the wells, which gave 857
markers on the first outline, gave none, and the deck ran 863 rules with no
marker (``drc 3 of 3``).

Second run
----------

All checks but one passed, and that one is the pending row::

  PASS  slack        42 of 42 items passed
  PASS  clocks       13 of 13 items passed
  PASS  electrical   19 of 19 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  ir           2 of 2 items passed
  OPEN  routing      5 of 6 items passed
        fail top_layer: 58 nets above Metal5: adc_a[0] on TopMetal2 at 105.000 383.000 um, ...
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN tarawa_abc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal the first run's in every layout, timing and power figure
(98 figures, only the bench's simulation time differs):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional, slow
     - +0.272 ns
   * - setup slack, shift, slow
     - +1.759 ns
   * - hold slack, functional, fast
     - +0.116 ns
   * - hold slack, shift, fast
     - +0.029 ns
   * - static IR drop
     - 0.30% (3.5 mV)
   * - power in the workload
     - 37.9 mW (13.4 mW of it in the pads)
   * - DRC markers, router violations
     - 0, 0
   * - standard-cell area, utilization
     - 623,707 um2, 51.83%
   * - wire
     - 2.42 m on Metal2 to Metal5, none on the top metals

The worst setup path at the slow corner runs into the LMS weight update, and
the worst hold is in shift mode at the fast corner. The run wrote
``runs/signoff.csv`` (``--record``).

Own scripts on the same layout
------------------------------

Run ``scripts-freeze`` is ``make signoff_scripts`` on the freeze DEF, with
the parasitics and supply currents of ``signoff-freeze``. Every script
passed, in 48 s::

  utilization 51.83% against 52% at most
  core_clk with SRAMs   3044 pins, insertion 2.034 to 3.083 ns, skew 0.268 ns
  hold buffer share 1.33% against 8%
  VSS Metal1: worst 0.085 mA over 0.44 um at (2258.7500, 2789.6400), 19.4% of 1 mA/um
  wide-line spacing violations 0 (under 5 um, run over 50 um)
  shift slow: 3918 clock pins, ... worst ... 0.147 ns against 0.220, 0 over
  start-up: 6160 samples, 0 unknown, 0 not low, 308 rd_clk edges, 0 rd_clk faults
  chain 3: 965 stages expected, marker out after 965 shifts, 1964 bits compared, 0 mismatches
  PASS signal wiring on Metal1 to Metal5 only

Not run here: a gate-level run of the bench with delays (sign-off's gate
simulation has none), and any check of the hand-off views against flat
timing.
