Flow timing against sign-off at the pads
========================================

At the freeze our routed timing and sign-off's disagreed most at the ports.
Our extraction put 1.62 pF on the net from every port through its pad cell to
the bond pad, where sign-off's extraction wrote no parasitics at all. Input
paths then arrived late in our timing, so the repair judged hold from the
inputs optimistically: it worked shift hold to its 0.1 ns margin and sign-off
found +0.029 ns (``signoff-freeze``). The flow's clock report read core_clk
insertion from the port about 1.8 ns longer than the pad-to-pin figure.

Causes
------

We took the extraction apart on the freeze layout, one net at a time
(``test_mode``, whose net has no wire of its own)::

  kit's bond pad abstract, pad cell Liberty loaded     *D_NET test_mode 1.61992
    4 *pad_test_mode:pad 1.51897   (3.33 ohm from the port node)
  bond pad disconnected from the net                  *D_NET test_mode 0.0234509
  bond pad pin on TopMetal2 only, obstructions kept   *D_NET test_mode 0.0234509
  bond pad obstructions removed, pin stack kept       *D_NET test_mode 1.61992

The kit's abstract draws the bond pad's pin as the same 70 x 70 um rectangle
on Metal2, Metal3, Metal4, Metal5, TopMetal1 and TopMetal2, and our
extraction priced each copy as a plate of its own. The bond pad's own metal
is a stack joined by vias, whose lowest plate would be about 0.1 pF; the
1.5 pF is an artefact of the abstract. The flow now reads a copy of the
abstract with the pin on TopMetal2 alone and the other layers as
obstruction (``flow/bondpad_abstract.py``). Coupling to fill or to the seal
ring played no part: neither is in the database that is extracted.

Two more differences showed once the pad nets were clean.

- The platform's layer settings give every cut a tenth of the technology
  LEF's resistance (2 ohm for Via1 to Via4, against 20). Sign-off extracts
  with the LEF's values. Over the freeze layout our nets summed to
  1,703 kohm and sign-off's to 7,563. With the LEF's cut resistance our
  extraction gave 7,533 kohm. ``flow/layer_rc.tcl`` now restores them for
  every stage.
- Sign-off scales the extracted capacitance by 1.12 at the slow corner
  (maximum RC) and by 0.88 at the fast one (minimum RC), as the ``*C_UNIT``
  lines of its SPEF files show. We read one unscaled SPEF at both corners,
  which flattered setup at the slow corner and hold at the fast one. At a
  scan input, the same SPEF read by both timers gave -0.0229 ns here and
  -0.0241 ns at sign-off, so the timers agree and the parasitics differ.

With the bond pad, cut resistance and corner scaling fixed, our own
extraction still gave 5% more capacitance than sign-off's over the design
(343.0 against 325.5 pF unscaled, run ``layout-n1``), and port paths
differed by up to 139 ps (column "router" below). The routed layout is now
extracted by sign-off's extractor, from a DEF written by the flow, and each
corner reads its scaled copy (``flow/extract_routed.tcl``, ``flow/rcx.tcl``).
On the same layout that took the largest difference at a port path to
13 ps.

Repair margin
-------------

The repair keeps its 0.1 ns hold margin. Paths from an input port had
0.1 ns more, which covered the pad-net error. In ``layout-n1`` with the new
extraction, our hold at the port paths was at most 0.013 ns kinder than
sign-off's, so their extra margin is now 0.02 ns (``HOLD_PORT_MARGIN``).

A single shift repair round left a scan input at +0.027 ns of its 0.1 ns
margin in our own timing (``layout-n1``, ``cmd_data[3]`` to a scan flop):
the delay cell chosen from its table delay fell short at its real load. A
second shift round now tops such ends up; it padded 11 more in
``layout-n2``.

Correlation
-----------

``scripts/timing_correlation.py`` pairs each end of our routed report
(``5_5_slacks_MODE.tsv``) with sign-off's ``sta.tsv`` for the same mode and
corner. Port paths are ends at a port or paths that start at one; register
paths are sign-off's 200 worst other ends. It fails where any port path
differs by more than 20 ps. It failed on the freeze layout, on
``layout-n1`` and on that layout with our own extraction, and passed on
``layout-n1`` with sign-off's extraction and on ``layout-n2``.

Worst end by sign-off's slack, ours against sign-off's, and the largest
difference (ours minus sign-off's) over all paths of the group, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - paths
     - freeze: ours / sign-off
     - freeze: largest
     - router extraction: largest
     - ``layout-n2``: ours / sign-off
     - ``layout-n2``: largest
   * - func slow setup
     - ports
     - +0.149 / +0.477
     - -3.048
     - -0.080
     - +0.465 / +0.462
     - +0.003
   * - func slow setup
     - registers
     - +0.490 / +0.272
     - +0.285
     - -0.169
     - +0.376 / +0.376
     - -0.001
   * - func slow hold
     - ports
     - +0.375 / +0.583
     - +1.714
     - +0.047
     - +0.579 / +0.579
     - +0.006
   * - func slow hold
     - registers
     - +0.144 / +0.214
     - -0.104
     - +0.022
     - +0.324 / +0.323
     - -0.004
   * - func fast setup
     - ports
     - +0.635 / +0.774
     - -1.311
     - -0.027
     - +0.771 / +0.770
     - +0.001
   * - func fast setup
     - registers
     - +5.704 / +5.876
     - -0.172
     - -0.056
     - +5.815 / +5.816
     - -0.001
   * - func fast hold
     - ports
     - +0.716 / +0.810
     - +0.728
     - +0.017
     - +0.810 / +0.810
     - +0.001
   * - func fast hold
     - registers
     - +0.110 / +0.116
     - +0.047
     - +0.007
     - +0.102 / +0.102
     - -0.002
   * - shift slow setup
     - ports
     - -1.381 / +1.759
     - -3.141
     - -0.139
     - +1.227 / +1.227
     - +0.003
   * - shift slow setup
     - registers
     - +14.842 / +15.832
     - -1.219
     - -0.199
     - +15.327 / +15.382
     - -0.058
   * - shift slow hold
     - ports
     - +0.375 / +0.504
     - +1.753
     - +0.107
     - +0.342 / +0.337
     - +0.013
   * - shift slow hold
     - registers
     - +0.278 / +0.274
     - +0.064
     - +0.009
     - +0.319 / +0.319
     - -0.001
   * - shift fast setup
     - ports
     - +4.930 / +6.250
     - -1.320
     - -0.042
     - +6.031 / +6.031
     - +0.002
   * - shift fast setup
     - registers
     - +17.671 / +18.215
     - -0.563
     - -0.063
     - +18.033 / +18.053
     - -0.021
   * - shift fast hold
     - ports
     - +0.137 / +0.029
     - +0.757
     - +0.035
     - +0.127 / +0.125
     - +0.004
   * - shift fast hold
     - registers
     - +0.130 / +0.063
     - +0.067
     - -0.003
     - +0.102 / +0.102
     - +0.000

The freeze columns are our timing of the freeze layout as the flow stood
then, against ``signoff-freeze``. The router column is ``layout-n1`` with our
own extraction, cut resistance and corner scaling, against ``timing-n1``.
``layout-n2`` is the flow of commit ``1ba2e5a``, against ``timing-n2``
(sign-off's parasitics, slack, clocks, electrical, sdc, constrained and
exceptions groups on that layout).

On the release layout (``layout-n4`` against ``signoff-n4``) the worst ends
agree as closely, and the critical port paths within 9 ps, but the script
fails at one port path: shift-mode hold at the slow corner into
``u_core.u_capture.u_core_released_sync.stage1``, 6.043 ns in our timing and
6.018 ns at sign-off, 25 ps apart with 6 ns of slack. It stays listed in the
README.

Cause (run ``corr-outlier``, both timers' reports of that end side by side on
``layout-n4`` with ``signoff-n4``'s parasitics): every term agrees (start at
``rst_n``, input delay, pad delay 0.1555 and 0.1556 ns, clock source latency
0.2974 ns, derates, no pessimism removal, uncertainty, hold time, net
capacitances) except the slews out of two muxes whose select ``test_mode``
holds by case analysis. Sign-off's timer still propagates slew through the
arcs that the constant select disables (A0 to X and S to X, with 0.57 ns of
slew on the constant select net) and merges them into the output's slew; the
flow's timer drops those arcs. At ``u_core.u_core_reset.u_bypass/X`` (data)
the early slew is 0.0532 ns at sign-off and 0.0842 ns in the flow, which
makes the next inverter 18.8 ps slower in the flow; at
``u_core.u_adc_clock_mux.u_mux/X`` (capture clock) the late slew is 0.0902
and 0.0796 ns, 6.4 ps. With those two arcs disabled in sign-off's own
session, its slack became 6.0448 ns against the flow's 6.0429 ns. Sign-off
is the pessimistic side. The path is neither repaired nor changed, and the
script is not loosened: the fix would be in the constraints (disable the
arcs that ``test_mode`` turns off at the four test muxes), which release 1.0
and its ECO keep as signed off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - freeze (``signoff-freeze``)
     - ``layout-n2`` (``timing-n2``)
   * - sign-off hold, functional, fast corner
     - +0.116 ns
     - +0.102 ns
   * - sign-off hold, shift, fast corner
     - +0.029 ns
     - +0.102 ns (port paths +0.125 ns)
   * - sign-off setup, functional, slow corner
     - +0.272 ns
     - +0.376 ns
   * - our hold at the same ends, fast corner, func / shift
     - +0.110 / +0.130 ns
     - +0.102 / +0.102 ns
   * - hold buffers
     - 1.33% of cell area
     - 1.23% (535 cells)
   * - core_clk insertion in our report, slow corner
     - 4.7 ns from the port
     - 3.232 ns from the port

The repair now ends where it aims: both modes hold +0.102 ns at sign-off
against the 0.1 ns margin.

Not covered
-----------

The bond pads' own capacitance (about 0.1 pF of Metal2 plate each, by the
kit's layer capacitance) is in neither extraction, since neither prices pin
shapes. It would make input paths a few tens of picoseconds later and
output paths slower into the 10 pF board load. Setup at the readout ports
has +0.462 ns at sign-off.
