Release 3.1 RTL freeze
======================

Release 3.1's RTL is frozen at commit ``2e6159c``. Later commits change the
flow, the checks and the documents, not ``rtl/``. The RTL adds activity
clock gates to every lane unit, reads each bin once per step, gates the
readout's seldom-loaded registers and isolates the port B adder
(specification, Activity clock gates). Function at the pins is release
3.0's: the locked bench passes at both grades and the pin-for-pin comparison
against release 3.0 passes (runs/, release 3.1 closure).

What each change gained
-----------------------

Release 3.0's power by unit (``release-3.0``, runs/, power of release 3.0 by
unit and kind) ranked the changes. Their gains below come from synthesis and
from sign-off's power on the first layout of the frozen RTL, ``layout-a1``,
judged by ``timing-a1`` (``signoff run --only timing,power,ir,goals``), and
summed by ``make power_breakdown`` in the same way. Both power figures are on
the locked workload at 8.0 ns, typical corner, in sign-off's own pricing.

.. list-table:: Core power by unit (mW)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - unit
     - ``release-3.0``
     - ``timing-a1``
     - change
     - change that acts
   * - four lanes' LMS update
     - 6.304
     - 1.163
     - -5.141
     - LMS activity gate
   * - four lanes' canceller
     - 6.002
     - 3.398
     - -2.604
     - canceller activity gate
   * - four lanes' averager
     - 3.251
     - 1.269
     - -1.981
     - averager gates, port B isolation
   * - ``core_clk`` tree
     - 9.644
     - 7.852
     - -1.792
     - branches below closed gates, gates beside their registers
   * - eight bin SRAMs with read registers
     - 3.403
     - 2.113
     - -1.290
     - one read per step, gated read registers
   * - host link
     - 2.355
     - 1.420
     - -0.934
     - header, template word and return registers gated
   * - four template SRAMs with read registers
     - 1.266
     - 0.691
     - -0.575
     - gated read registers
   * - ``adc_clk`` tree
     - 1.132
     - 0.704
     - -0.428
     - none planned; the tree as the builder rebuilt it
   * - core bin readout
     - 0.327
     - 0.173
     - -0.154
     - gated ``bin_data``
   * - capture FIFO, sequencer, ``host_clk`` tree, spares, rest
     - 4.340
     - 4.320
     - -0.020
     -
   * - core (power less pads)
     - 38.025
     - 23.104
     - -14.921
     -

By kind, the clock network fell from 11.62 to 9.48 mW, the registers from
18.50 to 8.99 mW, the logic from 5.54 to 2.61 mW and the macros from 2.36 to
2.02 mW. The pads stay at 13.47 mW, so the total fell from 51.48 to
36.57 mW. The own count of SRAM access energy prices the macros far higher
than sign-off does (design review P2). It is reported beside sign-off's
figure in the release record, and it is not part of the goal.

The spare flip-flops' share of the ``core_clk`` tree rose from 0.92 to
1.82 mW. With the lane registers on gated branches the spares join ungated
nets, several through their own delay buffers, which toggle in every cycle.
No change was made for it in this release.

At synthesis the gated RTL has 39,304 cells against 43,000 (the hold muxes
that selected ``step`` are gone) and 4,520 registers against 4,501, with
82 clock gates against 38. The worst synthesized path moved from the LMS
weights (-1.766 ns before repair, with ideal clocks) to a header counter
(-1.935 ns), which repair at placement meets. At placement the design fills
51.34% of the unchanged core (51.71% in release 3.0).

Clock tree
----------

Every clock gate is set at the centre of its registers before the tree is
built (``flow/clock_gate_place.tcl``). On release 3.0's RTL, 37 of its 38
gates moved more than 100 um, and the tree stage's ``core_clk`` insertion
fell from 3.493 to 3.383 ns. On the frozen RTL, 71 of 82 gates moved more
than 100 um. The routed ``core_clk`` insertion is 3.163 ns with a skew of
0.276 ns in the flow's report, and lane 3's local skew on its C4 paths is
-0.032 ns, against -0.127 ns in release 3.0 (``scripts/clock_tree.tcl`` on
``layout-a1``).

We kept the tree builder's buffers as release 3.0 chose them (root and inner
levels ``sg13g2_buf_16``). On release 3.0's RTL at the tree stage, with
default activity, inner levels of ``sg13g2_buf_8`` cut the clock network's
estimate from 18.0 to 15.6 mW but took ``core_clk`` insertion from 3.383 to
3.607 ns, over the 3.5 ns limit at that stage. The gates have already met the
goal, so we kept the insertion margin. This comparison ran on release 3.0's
RTL and at the tree stage only.

Not checked at the freeze: the RTL's timing with the real tree, which the
layouts below check, and power at any corner but the typical one.
