Clock trunk for core_clk
========================

The specification draws ``core_clk`` as a trunk from its pad along the south
strip, up the column channel and out along the averager channels and the west
strip. The committed flow uses the tree builder's own trees instead. We built
the drawn trunk in a separate flow variant and compared it with the committed
trees on the same placement, at the clock-tree stage and at global route. The
trunk is not adopted.

Method
------

``CLOCK_TRUNK=1`` switches the variant on (``make cts grt FLOW_VARIANT=trunk
CLOCK_TRUNK=1``). It started from a copy of the committed run's placement.
With the switch at its default of 0, the variant reproduced every clock,
slack, hold-buffer and wirelength figure of the committed run at both stages.

``flow/clock_trunk.tcl`` places 29 ``sg13g2_buf_16`` trunk buffers at most
400 um apart. The trunk runs from the pad along the south strip to the foot
of the column channel, up the channel to the north strip, and west and east
along both averager channels. Each register, SRAM clock pin and clock gate
moves to a tap buffer at the nearest trunk node, with at most 120 sinks a
tap. The tree builder then gets the tap nets, the gates' outputs and one tap
each for the flops and gates of ``adc_clk`` and ``host_clk`` as its only
nets, so it builds under the taps and leaves the trunk as placed.

With those nets listed, the tree builder balances each net only within
itself. The first build had 2.96 ns of ``core_clk`` skew, 4.19 ns of
insertion, and gated branches 0.4 to 1.0 ns behind the flops of their own
tap. Three changes went into the variant:

- The west strip takes its own branch from the trunk entry. Fed round through
  the column channel and an averager channel, its north end was reached
  1.8 ns after the foot of the channel.
- Clock gates get taps of their own, so that each gate can be delayed apart
  from the flops. A negative latency on the gate pins, as the SRAM pins get,
  was not built into the tree and stayed in the constraints. That run took
  6,663 hold buffers.
- After the tree, ``flow/clock_trunk_balance.tcl`` puts delay cells ahead of
  every tap and gate whose latest pin is early, until each is within 50 ps of
  the latest of its clock. The SRAM pins count with their internal clock
  delay. This took 232 cells in six rounds::

    [INFO FLW-0992] trunk round 0: core 1.223 to 3.460 ns, adc 1.649 to 2.141 ns, host 2.103 to 2.377 ns, 66 delay cells added
    [INFO FLW-0992] trunk round 6: core 3.310 to 3.430 ns, adc 1.966 to 2.091 ns, host 2.256 to 2.377 ns, 0 delay cells added

Results
-------

Both columns come from the same placement. Clock figures are from the flow's
own report, counted from the ``core_clk`` port with each SRAM pin's internal
delay added for skew. The own check is ``make check_clock_tree`` on the tree
stage's layout with placement estimates.

.. list-table::
   :header-rows: 1

   * - slow corner unless noted
     - tree builder
     - trunk
   * - tree stage, ``core_clk`` insertion / skew (ns)
     - 3.409 / 0.291
     - 3.430 / 0.143
   * - tree stage, ``adc_clk``, ``host_clk`` skew (ns)
     - 0.312, 0.057
     - 0.128, 0.123
   * - tree stage, ``core_clk`` setup WNS / hold WNS fast (ns)
     - 0.420 / 0.100
     - 0.610 / 0.107
   * - shift mode, ``core_clk`` setup WNS after hold repair (ns)
     - 0.902
     - 0.001
   * - own check, ``core_clk`` insertion / skew (ns)
     - 4.187 / 0.683
     - 3.859 / 0.586
   * - own check, ``host_clk`` skew (ns)
     - 0.508
     - 0.710
   * - global route, ``core_clk`` insertion / skew (ns)
     - 3.389 / 0.274
     - 3.557 / 0.212
   * - global route, ``core_clk`` fast insertion / skew (ns)
     - 1.426 / 0.139
     - 1.430 / 0.117
   * - global route, ``adc_clk``, ``host_clk`` skew (ns)
     - 0.360, 0.131
     - 0.131, 0.131
   * - global route, ``core_clk`` setup WNS / TNS (ns)
     - 0.566 / 0
     - 0.564 / 0
   * - global route, ``core_clk`` hold WNS fast (ns)
     - 0.110
     - 0.130
   * - hold buffers at global route
     - 581 (8,303 um2)
     - 602 (7,513 um2)
   * - overflow after global route, wirelength
     - 0, 3,135,520 um
     - 0, 3,110,817 um
   * - clock network cells after the tree stage
     - 843 (15,488 um2)
     - 1,227 (36,270 um2)
   * - clock network power, typical corner (mW)
     - 7.6
     - 14.3

The worst ``core_clk`` setup path at global route is the same LMS weight
update in both (``tap_step_c4`` to ``weights``), with 0.41 and 0.42 ns of
slack on our own timing of the global routes. The trunk does not move it.

The trunk evens the tree out better at the tree stage, but global routing
takes most of that gain back and leaves 0.17 ns more insertion. In our own
check the trunk passes the ``core_clk`` skew limit and fails the
``host_clk`` one, the committed tree the other way round, and both miss the
insertion limit, so the check does not decide between them. That check reads the layout back from DEF, where a trunk stage of the
committed tree reads 0.25 ns against 0.18 in the tree stage's own session,
for the same cells and loads. The committed tree's sign-off figures come from
extracted wires.

The costs are clear. The trunk adds 308 cells of its own (trunk, taps and
delay cells), and the clock network ends with more than twice the area and
nearly twice the power (default switching activity). In the
shift mode, the hold repair on ``scan_en`` uses up the half-cycle setup margin
of the falling-edge host registers (0.001 ns left, against 0.902). That path
is then the first to fail when repair on the routed layout adds delay. The
taps are also evened out on placement estimates, and each change to the
placement needs the rounds again.

Not adopted, and not checked
----------------------------

We keep the tree builder's trees. Its trees reach the same setup and hold
figures with less insertion at global route. They need no delay cells and no
separate balancing step. The specification's Clock trees section still draws
the trunks and should describe the trees as built.

The ``adc_clk`` L-shaped trunk was not built. In this placement the 409
``adc_clk`` registers sit together in the west strip, between 1,500 and
2,250 um up the core, and only five are near the north edge. A trunk along
the west and north edges would have nothing to balance over.

Detailed routing, repair on the routed layout, extraction and sign-off were
not run on the variant. The fast corner was not run through our own check.
