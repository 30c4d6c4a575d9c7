Release 3.1 closure
===================

Release 3.1 keeps release 3.0's floorplan, outline, pad ring, power grid and
spare islands, and adds 44 clock gates to the RTL (82 in all). We laid out
the frozen RTL twice. ``layout-a1`` met ``core_clk`` and the power goal at
once, and missed one recovery check and the ``host_clk`` skew. The fixes went
into ``layout-b1``, which a full sign-off without ``--release`` then judged
(``signoff-b1``).

First layout: ``layout-a1``
---------------------------

``layout-a1`` is the flow of commit ``7483921`` on the frozen RTL, with every
clock gate set at the centre of its registers before the tree. Sign-off's
timing, power, IR and goal groups (``timing-a1``) and the own scripts
(``checks-a1``) judged it::

   FAIL  slack        41 of 42 items passed
   PASS  power        5 of 5 items passed
   figures: power_mw=36.572 ... core_power_mw=23.104

Core power is 23.10 mW against the goal's 30.4 mW (release 3.0: 38.02 mW).
The RTL freeze record gives the power by unit. ``core_clk`` setup is
+0.221 ns in the flow's routed report, and lane 3's C4 paths lose
0.032 ns to local skew, against 0.127 ns in release 3.0.

Three things missed.

**Recovery of the falling-edge readout registers** (-0.038 ns, func, slow).
The host reset reaches ``high_data`` and ``high_valid`` through twelve delay
cells, and their recovery check has half a ``host_clk`` period::

   Startpoint: u_core.u_host_reset.stage2$_DFF_PN0_ (host_clk)
   Endpoint: u_core.u_host.high_data[7]$_DFF_NN0_ (recovery check against host_clk')
     u_core.u_host_reset.u_bypass/X          3.1480
     hold12469 ... hold12476 (8 dlygate4sd3)  7.9567
     hold12420 ... hold12423 (4 dlygate4sd3) 10.9411
   data arrival 11.1428, required 11.1052, slack -0.0376 (VIOLATED)

The first eight delay cells are release 3.0's too. They come from the hold
repair under the scan shift constraints, where ``rst_n`` is timed against
``core_clk`` at its pin and reaches the registers before their late clock.
The last four sat on a branch that the falling-edge registers shared with
the rising-edge readout registers ``low_data[3]`` to ``low_data[7]`` and
``low_valid``. Those need the delay in scan shift, and the falling-edge
registers, which capture half a period later, do not. The fix gives the
falling-edge registers' reset pins buffers of their own before the shift
hold repair (``flow/shift_hold.tcl``), so that the repair pads only the
branch that needs it.

**host_clk skew** (0.614 ns against 0.6 ns, own clock script). The falling-edge
readout registers take the clock from two leaves at the root of the
``host_clk`` tree (design review H6), and arrived at 1.960 ns while the rest
of the domain ran from 2.42 to 2.574 ns (``host_error``, behind the readout's
extra buffer). In release 3.0 they came at 2.082 ns and the domain ended at
2.477 ns. The fix puts one more buffer in front of the two leaves
(``flow/readout_clock.tcl``). That delays only the high phase's data, which
the output muxes select half a period after it changes. Sign-off's clocks
check passed in both layouts.

**Utilization band** (51.34% against 51.5 to 52.0%, own script). The band
held layouts of release 3.0's frozen RTL to the outline that it sized. The
gated RTL needs fewer cells on the same outline, and release 3.1 keeps the
die and core as a drop-in part. The utilization check now holds the die and
core to release 3.0's exact sizes and the utilization to at most the 52%
that sized the core. It was seen to fail on a copy of the DEF with a die
10 um wider.

Second layout: ``layout-b1``
----------------------------

``layout-b1`` is the flow of ``8b93f3a`` on the same RTL, rebuilt from the
tree stage on ``layout-a1``'s placement (the fixes act at the tree stage).
At global route the worst of all path groups went from -0.264 ns at
``high_data[7]`` to +1.276 ns (``u_adc_reset.stage1``), and ``core_clk``
setup stayed at +0.472 ns with no overflow. The own scripts (``checks-b1``)
all pass: ``host_clk`` skew 0.468 ns, ``core_clk`` 0.329 ns with the SRAMs,
utilization 51.30%, lane 3's C4 local skew -0.030 ns, 2P read paths at
+0.462 ns.

``signoff-b1`` ran the whole sign-off without ``--release``, so the kit's
extra DRC rules ran on this layout too, and wrote runs/signoff.csv with
``--record``::

   PASS  drc          3 of 3 items passed, 4524 s
   PASS  lvs          22 of 22 items passed, 3813 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=36.521 period_ns=8 setup_slack_ns=0.46241
   hold_slack_ns=0.10027 ... core_power_mw=23.052
   SIGNOFF PASS tarawa_abc_125: 30 passed; not applicable: frozen, rebuilt, levels, record

It took 1 h 28 min 46 s. Core power is 23.05 mW against the goal's 30.4 mW,
so ``signoff/pending`` is empty again. ``make timing_record`` on it:

.. table:: Worst slack by mode and corner (ns), ``signoff-b1``

   =====  ===============  =======  ============  =======  =====
   Mode   Corner           Setup    Check         Hold     Check
   =====  ===============  =======  ============  =======  =====
   func   slow_1p08V_125C  +0.4624  setup         +0.3233  hold
   func   typ_1p20V_25C    +0.6600  output setup  +0.2100  hold
   func   fast_1p32V_m40C  +0.7865  output setup  +0.1138  hold
   shift  slow_1p08V_125C  +1.1730  output setup  +0.2775  hold
   shift  typ_1p20V_25C    +4.3837  output setup  +0.1710  hold
   shift  fast_1p32V_m40C  +6.0433  output setup  +0.1003  hold
   =====  ===============  =======  ============  =======  =====

No endpoint fails in any mode or corner. The worst setup path is now a 2P
read (``bins_b0_0.u_macro/A_DOUT[25]`` to its read register), where release
3.0's was inside lane 3's LMS update (+0.232 ns).

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``release-3.0``
     - ``timing-a1``, ``checks-a1``
     - ``signoff-b1``, ``checks-b1``
   * - core power (mW)
     - 38.02
     - 23.10
     - 23.05
   * - total power (mW)
     - 51.48
     - 36.57
     - 36.52
   * - setup, all groups (ns)
     - +0.232
     - -0.038
     - +0.462
   * - hold (ns)
     - +0.102
     - +0.065
     - +0.100
   * - ``host_clk`` skew (ns)
     - 0.395
     - 0.614
     - 0.468
   * - ``core_clk`` insertion, skew with SRAMs (ns)
     - 3.105, 0.332
     - 2.987, 0.317
     - 2.996, 0.329
   * - hold buffers (own check)
     - 1.16%
     - 1.32%
     - 1.33%
   * - utilization
     - 51.71%
     - 51.34%
     - 51.30%

Not checked in these runs: the fill's coupling on release 3.1's layout and
the hand-off views, which the release run and the runs after it cover.
