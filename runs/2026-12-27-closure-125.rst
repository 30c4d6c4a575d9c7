Closure of the 125 MHz grade
============================

The first full pass (``signoff-p5``) left one sign-off failure, metal fill
coverage, and three misses of our own scripts: ``host_clk`` skew, the spare
islands' reach and, close to its edge, utilization. This record gives the
cause and fix of each, the choice made for the lanes' placement, the timing
records that sign-off's own reports now give, and the layouts that carried
the fixes. The release run that judged the last of them has its own record
(runs/, release 3.0).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - change
     - setup, hold (flow)
     - judged by
   * - ``layout-p7``
     - ``e48ab95``
     - spare join inside the range, ``host_ready`` and ``host_error`` buffered, reach sampled to the edge
     - +0.212, +0.101 ns
     - the own scripts on the flow's parasitics
   * - ``layout-p8``
     - ``4d8d688``
     - grid shifts and island moves, metal fill with several origins
     - +0.272, +0.105 ns
     - ``signoff-p8`` (full, ``--record``), the own scripts
   * - ``layout-p9``
     - ``fa96b58``
     - falling-edge readout registers on leaves of their own
     - +0.231, +0.102 ns
     - ``timing-p9`` (sign-off's timing groups), the own scripts on the flow's parasitics
   * - ``layout-p10``
     - ``91acc42``
     - fill squares on the 5 nm grid
     - 
     - the release run rebuilt it (runs/, release 3.0)

``signoff-p8`` ended ``SIGNOFF FAIL`` with 29 checks passed (83 min). Every
fill window passed, and DRC failed on two things: 9,000 fill squares of
Metal1, Metal3, Metal4 and Metal5 off the 5 nm drawing grid, and the four
pending rows of the coverage rule, under which nothing failed any more::

  fail rule/metal3_filler_Offgrid: 2444 of '3.1 metal3_filler_Offgrid: metal3_filler layer is Offgrid
    (All features are on a drawing grid of 5 nm)' at (3008.08, 3033.07) in tarawa_abc ...
  fail pending/rule/M3Fil.h: nothing fails under the pending row tarawa_abc_125:drc:rule/M3Fil.h: remove the row

``fill_region_multi`` centres its squares in each free part, so their places
follow the free parts' sizes. The free parts are now shrunk by one grid step
and each square or array of squares is moved to the grid, which keeps it
0.42 um from the metal, and the script stops if any is left off the grid.
A scratch count of fill vertices off the grid found 9,120 on ``layout-p9``'s
GDS, 3,148 with the free parts snapped (the centring still moved them) and
none with the squares moved. The density deck gave no marker on
``layout-p8``, and neither did the kit's extra DRC rules, which
``--release`` skips.

Metal fill coverage
-------------------

``signoff-p5`` failed the kit's rules M2Fil.h to M5Fil.h in nine 800 um
windows of the west strip (x 400 to 1,200 um), at 23.7 to 24.8% against 25%.
``scripts/window_coverage.py`` measures each window of the rule (800 um,
stepped by 400 um) from a layout's GDS and DEF: the coverage of each layer,
drawn and with its fill, beside the share of the window that logic cells and
decap cells cover. On ``signoff-p5``'s failing windows it gave the density
deck's own figures to 0.001 point (Metal2 24.115% and Metal3 23.942%, for
example). The west strip's windows of release 2.1's layout, ``layout-p5``,
``layout-p6`` (``PLACE_DENSITY=0.45``) and ``layout-p5`` refilled as below:

.. list-table:: West strip windows: logic share and the lowest of Metal2 to Metal5 (%)
   :header-rows: 1

   * - window (um)
     - release 2.1
     - ``layout-p5``
     - ``layout-p6``
     - ``layout-p5``, new fill
   * - 400, 400
     - 14.8, 26.67
     - 24.1, 23.94
     - 19.3, 22.91
     - 24.1, 28.01
   * - 400, 800
     - 15.6, 27.62
     - 22.7, 24.11
     - 11.0, 27.75
     - 22.7, 26.26
   * - 400, 1200
     - 19.9, 26.60
     - 21.3, 23.75
     - 20.3, 22.90
     - 21.3, 27.50
   * - 400, 1600
     - 18.6, 26.63
     - 20.1, 24.75
     - 20.6, 22.81
     - 20.1, 28.99
   * - 400, 2000
     - 16.9, 25.84
     - 22.1, 25.00
     - 16.3, 25.14
     - 22.1, 27.99
   * - 800, 400 (neighbour)
     - 2.2, 30.69
     - 12.7, 28.90
     - 19.9, 24.78
     - 12.7, 34.81

Over every window of the three layouts, the covered share falls by 0.6 to
0.9 point for each point of logic share (Metal2 to Metal5, linear fits with
r2 of 0.3 to 0.65), and the fill's own share falls by 0.2 to 0.7 point. The
cause is not that the fill keeps off the cells, as the first-pass record
said: the kit's filler keeps 0.42 um from drawn metal and 1 um from the
transistor marker, which the standard cells do not carry. Over the lane logic
the short wires of Metal2 to Metal5 leave many gaps a few microns wide, and
the filler sets its 1 um and 3.5 to 4 um squares on one fixed grid, so a gap
that would hold a square but not at a grid point stays empty. The lane logic
covers 20 to 24% of the failing windows, against 15 to 20% in release 2.1's
layout, whose windows passed with 0.8 to 2.6 points to spare.

Spreading does not help: ``layout-p6`` lowered the logic share of most
windows, but its wires spread with the cells, and its west strip windows fell
to 22.8 to 25.1%, with one more window (800, 400) near the limit. So we
judged the spreading plan at routing and dropped it.

The fix fills the gaps. ``flow/metal_fill.py`` keeps the kit's squares,
spacings (1.5 um on Metal1 and Metal2, 2.0 um above) and keep-outs, and fills
each layer in 400 um tiles with KLayout's ``fill_region_multi``, which tries a
new grid origin for every part of the free area that is left after each pass.
The kit's filler now adds only TopMetal1 and TopMetal2. Our aim was the worst
window at 26% or more on every layer, one point above the rule, which is
larger than the 0.9 point that the same window moved between two placements
of one netlist (``layout-p5`` and ``layout-p6``). On ``layout-p5`` the worst
window went from 23.75% (Metal4) to 26.26% (Metal2), and every Metal2 to
Metal5 window lies between 26.3 and 57.8%. The fix changes no cell and no
wire, so it costs nothing in wire length or setup. The fill squares lie
0.42 um from signal wires as before, but there are more of them, and neither
the flow's extraction nor sign-off's counts the fill's coupling, as before.
The five layers run as one job each, and the stage takes about 10 minutes
(Metal2 is the longest), as the kit's did.

Spare flip-flops' clocks and host_clk skew
------------------------------------------

In ``scripts-p5`` the ``host_clk`` group missed the clock script's 0.6 ns
skew, at 0.659 ns from ``spare_fill7_ff`` (1.943 ns) to the falling-edge
readout register ``high_data[7]`` (2.602 ns). The clock script now lists the
spare flip-flops of each domain against the domain's registers and fails on
any spare outside their range. On ``layout-p5`` it fails as it should::

  host_clk spares   7 at 1.943 to 2.056 ns, registers   427 at 1.960 to 2.602 ns, 2 spares outside

The join after the tree aimed each spare at the median latency of its tree's
ungated registers, and took the best of eight timed tries when none came
within 0.03 ns. ``spare_fill7_ff`` had ended 0.019 ns before the earliest
register already at the tree stage (2.231 against 2.250 ns). The join now
also tries one and two more buffers on each candidate net, for a spare that
no net reaches late enough, and a try outside the tree's register range
counts as a miss of one more nanosecond, so it is taken only if nothing
else is left.

The same listing showed that the registers alone spanned 0.642 ns: the
falling-edge readout registers come 0.58 ns late from the pad (runs/,
host_clk skew and the falling-edge readout registers), and ``host_ready``
and ``host_error`` had become the earliest registers at 1.960 ns. They now
take the readout's extra clock buffer with the rising-edge readout
registers.

.. list-table:: Clock script, slow corner (sign-off's parasitics for layout-p5 and layout-p8, the flow's for layout-p7 and layout-p9)
   :header-rows: 1

   * - figure
     - ``layout-p5``
     - ``layout-p7``
     - ``layout-p8``
     - ``layout-p9``
   * - spare flip-flops outside their domain (core, adc, host)
     - 0, 0, 2
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - ``host_clk`` registers' span
     - 1.960 to 2.602 ns
     - 1.960 to 2.481 ns
     - 2.291 to 2.911 ns
     - 2.082 to 2.477 ns
   * - ``host_clk`` skew with the spares
     - 0.659 ns, FAIL
     - 0.522 ns
     - 0.620 ns, FAIL
     - 0.395 ns

``layout-p7`` (commit ``e48ab95``) passed, but ``layout-p8`` missed again at
0.620 ns with every spare inside. There the falling-edge readout registers'
clock inverters hung on a tree leaf at about 2.33 ns, 0.04 ns after
``frame_nibbles``, the domain's earliest registers at 2.291 ns, so the pad's
0.58 ns brought the domain to 0.62 ns. The span depended on where the tree
builder put that leaf. We first tried a rule that buffers every
``host_clk`` register more than 0.45 ns before the falling-edge registers at
the tree stage (uncommitted): it stopped on the fixed readout buffers, and
on ``layout-p8``'s figures it would have taken nearly the whole domain, which
itself spans 0.17 ns, so it was dropped. The fix that was kept takes the
falling-edge registers' nine clock inverters off the tree and feeds them
from two leaves of their own behind the common readout buffer at the
``host_clk`` root, like the output muxes that those registers feed
(``flow/readout_clock.tcl``). In ``layout-p9`` they are the domain's earliest
registers at 2.082 ns, and the skew is 0.395 ns. Sign-off's timing groups
on that layout (``timing-p9``) pass, with setup +0.232 ns and hold
+0.102 ns, the DDR outputs' setup at +0.78 ns (fast corner) as before.

Spare reach
-----------

The islands' reach was sampled from 20 um inside each row's start to 20 um
short of its end, so the readout mux at the east edge in ``layout-p5`` lay
410.2 um from its island in the check while the placement reported 399 um.
Each sampled row is now covered to both ends, and the first and last rows
are always sampled. Sampled that way, ``layout-p7``'s placement reached
409 um with 44 islands and 407 um with 45. The farthest-first gap filling
left several points near the same reach once the budget was spent, so the
placement now tries the grid at 25 shifts of up to a quarter pitch, and
after the gap islands moves the grid or gap island nearest the farthest
point towards it while that shortens the reach. On the same placement, 44
islands then reached 332 um over the rows (grid shifted by 125 um both
ways, ten moves), in about 10 s.

.. list-table::
   :header-rows: 1

   * - layout
     - islands
     - reach over the rows (placement)
     - reach to a logic cell (spare check)
   * - ``layout-p5``
     - 44
     - 399 um (rows cut short)
     - 410.2 um, FAIL
   * - ``layout-p7``
     - 44
     - 409 um
     - 424.8 um, FAIL
   * - ``layout-p8``
     - 44
     - 332 um
     - 359.3 um

The check's reach stays over the plan's aim of 300 um, and within its
400 um bound. It measures to cell centres, which lie up to 20 um off the
sampled rows.

Lane placement
--------------

Each lane's LMS registers stand 281 to 658 um from its canceller's in
``layout-p8`` (``make lane_placement``), as in ``layout-p5``. We chose to
describe the placement that the layout has rather than to hold the plan's
with regions: in ``signoff-p5`` the worst setup path from a canceller into
its LMS update had 1.51 to 2.05 ns of slack, and from the weights into the
canceller's products 0.17 to 0.62 ns, while the worst paths of the chip
run inside the LMS update, from its Booth registers to the weights
(+0.114 ns). A region would pull the LMS update away from the capture FIFO
and sequencer that feed its taps, error and step size. The specification's
floorplan says so, and the integration note gives the figures.

Setup and hold records
----------------------

The first pass's record gave functional hold as +0.114 ns beside setup at
+0.114 ns, while runs/signoff.csv held 0.100 ns. ``make timing_record``
(``scripts/timing_record.py``) now reads each mode and corner's worst setup
and hold from sign-off's own path reports, checks every figure against
report.json and sign-off's endpoint list, and gives the three worst setup
paths and the worst hold path with their latencies and CRPR. On
``signoff-p5`` it shows that both figures were right: functional hold at the
fast corner is +0.1139 ns, and the 0.100 ns of runs/signoff.csv is scan
shift's hold at the fast corner (+0.1001 ns). The two first figures agreed
by chance. The script stops on a missing folder, report or figure, on an
unparsed path and on a path whose terms do not add up to its slack; it was
seen to fail on ten damaged copies of ``signoff-p5``'s reports. No limit,
derate or uncertainty was eased in this closure.

Utilization
-----------

The die and the band of 51.5 to 52.0% stay. Closure added the spare
flip-flops' own clock buffers (62 against 46), readout clock buffers and
leaves, and placement and repair varied, so utilization reads 51.64% in
``layout-p8`` and 51.71% in ``layout-p9``, against 51.56% in ``layout-p5``.

LMS update proof and bench
--------------------------

The LMS update's exact form is now proved equal to release 2.0's at every
``mu`` (``make lms_proofs``, 49 problems in 85 s on four jobs, and 50
controls that each end in a counterexample), and ``make lms_compare`` runs a
directed phase at each ``mu`` over the extremes of ``e``, ``t`` and ``w`` and
both clamps before its random phase (formal README, LMS update proofs; runs/,
RTL for the 125 MHz core clock). The one-problem ``make lms_equivalence``
stays undecided and is not counted. ``domain_resets`` now runs at 8.0 ns as
well, and ``sustained`` opens with it at 9.708 ns (runs/, bench runs at both
grades).

Timing records
--------------

Each sign-off run of release 3.0 before the release run, as ``make
timing_record`` writes it from the run's own reports. ``timing-p9`` ran
sign-off's timing groups alone. The release run's is in its own record.

``signoff-p2``
~~~~~~~~~~~~~~

The figures are from sign-off run ``signoff-p2`` (``tarawa_abc_125``, verdict FAIL). Each slack is the worst path in the timer's own report for its mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), so the setup column also covers recovery and output checks. Those reports list only the five worst paths of each path group, so the failing endpoints and the total negative slack (TNS) are counted from sign-off's list of every endpoint's slack (``sta.tsv``). Every worst slack agrees with report.json.

.. table:: Worst slack by mode and corner (ns)

   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   Mode   Corner           Setup    Check         Failing     TNS     Hold     Check  Failing     TNS
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   func   slow_1p08V_125C  +0.1510  setup         0 of 9136   0.0000  +0.2708  hold   0 of 9098   0.0000
   func   typ_1p20V_25C    +0.6485  output setup  0 of 9136   0.0000  +0.1801  hold   0 of 9098   0.0000
   func   fast_1p32V_m40C  +0.7773  output setup  0 of 9136   0.0000  +0.1306  hold   0 of 9098   0.0000
   shift  slow_1p08V_125C  +0.7611  output setup  0 of 17505  0.0000  +0.3236  hold   0 of 17505  0.0000
   shift  typ_1p20V_25C    +4.1052  output setup  0 of 17505  0.0000  +0.1851  hold   0 of 17505  0.0000
   shift  fast_1p32V_m40C  +5.8403  output setup  0 of 17505  0.0000  +0.1014  hold   0 of 17505  0.0000
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======

The worst setup slack is +0.1510 ns (func, slow_1p08V_125C) and the worst hold slack +0.1014 ns (shift, fast_1p32V_m40C).

Worst paths of ``signoff-p2``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three worst setup paths (S) and the worst hold path (H) over every mode and corner are below. Latencies run from the clock edge to the clock pin of the launching or capturing register, and the data path from there to the endpoint. Both are differences of the report's Time column. Check is the library setup or hold time, the output external delay at a port, or the time borrowed at a latch.

.. table:: Start and end of the worst paths

   ====  =====  ===============  ========  =========================================================  ==================================================
   Path  Mode   Corner           Group     Startpoint                                                 Endpoint
   ====  =====  ===============  ========  =========================================================  ==================================================
   S1    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.booth_double[13]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[21]$_DFF_PN0_``
   S2    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.booth_double[13]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[20]$_DFF_PN0_``
   S3    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.booth_double[13]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[29]$_DFF_PN0_``
   H1    shift  fast_1p32V_m40C  core_clk  ``u_core.u_host.header_words[84]$_DFFE_PN0P_``             ``u_core.u_sequencer.count_ignored[19]$_DFF_PN0_``
   ====  =====  ===============  ========  =========================================================  ==================================================

.. table:: Delays of the worst paths (ns)

   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   Path  Launch edge           Launch latency  Data path  Capture edge          Capture latency  CRPR     Uncertainty  Check    Slack
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   S1    core_clk rise 0.0000  3.1045          6.9759     core_clk rise 8.0000  2.6623           +0.2078  -0.3000      -0.3386  +0.1510
   S2    core_clk rise 0.0000  3.1045          6.9711     core_clk rise 8.0000  2.6624           +0.2078  -0.3000      -0.3366  +0.1580
   S3    core_clk rise 0.0000  3.1045          6.9730     core_clk rise 8.0000  2.6623           +0.2078  -0.3000      -0.3343  +0.1582
   H1    core_clk rise 0.0000  1.1783          0.1731     core_clk rise 0.0000  1.3740           -0.0783  +0.0500      -0.0958  +0.1014
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======

``signoff-p5``
~~~~~~~~~~~~~~

The figures are from sign-off run ``signoff-p5`` (``tarawa_abc_125``, verdict FAIL). Each slack is the worst path in the timer's own report for its mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), so the setup column also covers recovery and output checks. Those reports list only the five worst paths of each path group, so the failing endpoints and the total negative slack (TNS) are counted from sign-off's list of every endpoint's slack (``sta.tsv``). Every worst slack agrees with report.json.

.. table:: Worst slack by mode and corner (ns)

   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   Mode   Corner           Setup    Check         Failing     TNS     Hold     Check  Failing     TNS
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   func   slow_1p08V_125C  +0.1141  setup         0 of 9132   0.0000  +0.2159  hold   0 of 9098   0.0000
   func   typ_1p20V_25C    +0.6519  output setup  0 of 9132   0.0000  +0.1682  hold   0 of 9098   0.0000
   func   fast_1p32V_m40C  +0.7796  output setup  0 of 9132   0.0000  +0.1139  hold   0 of 9098   0.0000
   shift  slow_1p08V_125C  +0.8399  setup         0 of 17509  0.0000  +0.2956  hold   0 of 17509  0.0000
   shift  typ_1p20V_25C    +4.1797  output setup  0 of 17509  0.0000  +0.1847  hold   0 of 17509  0.0000
   shift  fast_1p32V_m40C  +5.8798  output setup  0 of 17509  0.0000  +0.1001  hold   0 of 17509  0.0000
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======

The worst setup slack is +0.1141 ns (func, slow_1p08V_125C) and the worst hold slack +0.1001 ns (shift, fast_1p32V_m40C).

Worst paths of ``signoff-p5``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three worst setup paths (S) and the worst hold path (H) over every mode and corner are below. Latencies run from the clock edge to the clock pin of the launching or capturing register, and the data path from there to the endpoint. Both are differences of the report's Time column. Check is the library setup or hold time, the output external delay at a port, or the time borrowed at a latch.

.. table:: Start and end of the worst paths

   ====  =====  ===============  ========  ===========================================================  ====================================================================
   Path  Mode   Corner           Group     Startpoint                                                   Endpoint
   ====  =====  ===============  ========  ===========================================================  ====================================================================
   S1    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.booth_single[4]$_DFFE_PN0P_``     ``u_core.gen_lane[3].u_lms.weights[16]$_DFF_PN0_``
   S2    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.booth_single[4]$_DFFE_PN0P_``     ``u_core.gen_lane[3].u_lms.weights[10]$_DFF_PN0_``
   S3    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.booth_single[4]$_DFFE_PN0P_``     ``u_core.gen_lane[3].u_lms.weights[9]$_DFF_PN0_``
   H1    shift  fast_1p32V_m40C  core_clk  ``u_core.gen_lane[3].u_averager.bin_value[26]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_averager.bins_write_address[6]$_SDFFE_PP0P_``
   ====  =====  ===============  ========  ===========================================================  ====================================================================

.. table:: Delays of the worst paths (ns)

   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   Path  Launch edge           Launch latency  Data path  Capture edge          Capture latency  CRPR     Uncertainty  Check    Slack
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   S1    core_clk rise 0.0000  3.0447          6.9268     core_clk rise 8.0000  2.5645           +0.1836  -0.3000      -0.3625  +0.1141
   S2    core_clk rise 0.0000  3.0447          6.9307     core_clk rise 8.0000  2.5682           +0.1836  -0.3000      -0.3505  +0.1259
   S3    core_clk rise 0.0000  3.0447          6.9197     core_clk rise 8.0000  2.5649           +0.1836  -0.3000      -0.3469  +0.1372
   H1    core_clk rise 0.0000  1.2184          0.1604     core_clk rise 0.0000  1.3902           -0.0683  +0.0500      -0.0931  +0.1001
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======

``signoff-p8``
~~~~~~~~~~~~~~

The figures are from sign-off run ``signoff-p8`` (``tarawa_abc_125``, verdict FAIL). Each slack is the worst path in the timer's own report for its mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), so the setup column also covers recovery and output checks. Those reports list only the five worst paths of each path group, so the failing endpoints and the total negative slack (TNS) are counted from sign-off's list of every endpoint's slack (``sta.tsv``). Every worst slack agrees with report.json.

.. table:: Worst slack by mode and corner (ns)

   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   Mode   Corner           Setup    Check         Failing     TNS     Hold     Check  Failing     TNS
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   func   slow_1p08V_125C  +0.2730  setup         0 of 9132   0.0000  +0.2253  hold   0 of 9098   0.0000
   func   typ_1p20V_25C    +0.6533  output setup  0 of 9132   0.0000  +0.1546  hold   0 of 9098   0.0000
   func   fast_1p32V_m40C  +0.7819  output setup  0 of 9132   0.0000  +0.1045  hold   0 of 9098   0.0000
   shift  slow_1p08V_125C  +0.4889  output setup  0 of 17509  0.0000  +0.2937  hold   0 of 17509  0.0000
   shift  typ_1p20V_25C    +3.9193  output setup  0 of 17509  0.0000  +0.1814  hold   0 of 17509  0.0000
   shift  fast_1p32V_m40C  +5.7123  output setup  0 of 17509  0.0000  +0.1028  hold   0 of 17509  0.0000
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======

The worst setup slack is +0.2730 ns (func, slow_1p08V_125C) and the worst hold slack +0.1028 ns (shift, fast_1p32V_m40C).

Worst paths of ``signoff-p8``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three worst setup paths (S) and the worst hold path (H) over every mode and corner are below. Latencies run from the clock edge to the clock pin of the launching or capturing register, and the data path from there to the endpoint. Both are differences of the report's Time column. Check is the library setup or hold time, the output external delay at a port, or the time borrowed at a latch.

.. table:: Start and end of the worst paths

   ====  =====  ===============  ========  ==========================================================  =========================================================
   Path  Mode   Corner           Group     Startpoint                                                  Endpoint
   ====  =====  ===============  ========  ==========================================================  =========================================================
   S1    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_canceller.residual[0]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_canceller.baseline[26]$_DFF_PN0_``
   S2    func   slow_1p08V_125C  core_clk  ``u_core.bins_b0_1.u_macro``                                ``u_core.bins_b0_1.read_data_q[28]$_DFF_P_``
   S3    func   slow_1p08V_125C  core_clk  ``u_core.bins_b0_1.u_macro``                                ``u_core.bins_b0_1.read_data_q[27]$_DFF_P_``
   H1    shift  fast_1p32V_m40C  core_clk  ``u_core.u_sequencer.count_dropped[2]$_DFF_PN0_``           ``u_core.u_host.error_level$_DFF_PN0_``
   ====  =====  ===============  ========  ==========================================================  =========================================================

.. table:: Delays of the worst paths (ns)

   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   Path  Launch edge           Launch latency  Data path  Capture edge          Capture latency  CRPR     Uncertainty  Check    Slack
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   S1    core_clk rise 0.0000  3.2099          6.9191     core_clk rise 8.0000  2.8554           +0.2025  -0.3000      -0.3559  +0.2730
   S2    core_clk rise 0.0000  2.2173          7.8307     core_clk rise 8.0000  2.7551           +0.1840  -0.3000      -0.3070  +0.2841
   S3    core_clk rise 0.0000  2.2173          7.8307     core_clk rise 8.0000  2.7551           +0.1840  -0.3000      -0.3070  +0.2842
   H1    core_clk rise 0.0000  1.2340          0.1924     core_clk rise 0.0000  1.4294           -0.0701  +0.0500      -0.0858  +0.1028
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======

``timing-p9``
~~~~~~~~~~~~~

The figures are from sign-off run ``timing-p9`` (``tarawa_abc_125``, verdict PARTIAL). Each slack is the worst path in the timer's own report for its mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), so the setup column also covers recovery and output checks. Those reports list only the five worst paths of each path group, so the failing endpoints and the total negative slack (TNS) are counted from sign-off's list of every endpoint's slack (``sta.tsv``). Every worst slack agrees with report.json.

.. table:: Worst slack by mode and corner (ns)

   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   Mode   Corner           Setup    Check         Failing     TNS     Hold     Check  Failing     TNS
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======
   func   slow_1p08V_125C  +0.2316  setup         0 of 9132   0.0000  +0.2501  hold   0 of 9098   0.0000
   func   typ_1p20V_25C    +0.6495  output setup  0 of 9132   0.0000  +0.1619  hold   0 of 9098   0.0000
   func   fast_1p32V_m40C  +0.7788  output setup  0 of 9132   0.0000  +0.1021  hold   0 of 9098   0.0000
   shift  slow_1p08V_125C  +0.7966  setup         0 of 17509  0.0000  +0.2791  hold   0 of 17509  0.0000
   shift  typ_1p20V_25C    +4.2255  setup         0 of 17509  0.0000  +0.1711  hold   0 of 17509  0.0000
   shift  fast_1p32V_m40C  +6.0401  setup         0 of 17509  0.0000  +0.1019  hold   0 of 17509  0.0000
   =====  ===============  =======  ============  ==========  ======  =======  =====  ==========  ======

The worst setup slack is +0.2316 ns (func, slow_1p08V_125C) and the worst hold slack +0.1019 ns (shift, fast_1p32V_m40C).

Worst paths of ``timing-p9``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The three worst setup paths (S) and the worst hold path (H) over every mode and corner are below. Latencies run from the clock edge to the clock pin of the launching or capturing register, and the data path from there to the endpoint. Both are differences of the report's Time column. Check is the library setup or hold time, the output external delay at a port, or the time borrowed at a latch.

.. table:: Start and end of the worst paths

   ====  =====  ===============  ========  =====================================================  ==================================================
   Path  Mode   Corner           Group     Startpoint                                             Endpoint
   ====  =====  ===============  ========  =====================================================  ==================================================
   S1    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.error_c4[47]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[19]$_DFF_PN0_``
   S2    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.error_c4[47]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[32]$_DFF_PN0_``
   S3    func   slow_1p08V_125C  core_clk  ``u_core.gen_lane[3].u_lms.error_c4[47]$_DFFE_PN0P_``  ``u_core.gen_lane[3].u_lms.weights[29]$_DFF_PN0_``
   H1    shift  fast_1p32V_m40C  core_clk  ``u_core.u_sequencer.count_held_off[5]$_DFF_PN0_``     ``u_core.u_host.header_words[103]$_DFFE_PN0P_``
   ====  =====  ===============  ========  =====================================================  ==================================================

.. table:: Delays of the worst paths (ns)

   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   Path  Launch edge           Launch latency  Data path  Capture edge          Capture latency  CRPR     Uncertainty  Check    Slack
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
   S1    core_clk rise 0.0000  3.1763          6.8261     core_clk rise 8.0000  2.7280           +0.1666  -0.3000      -0.3606  +0.2316
   S2    core_clk rise 0.0000  3.1763          6.8237     core_clk rise 8.0000  2.7266           +0.1666  -0.3000      -0.3610  +0.2322
   S3    core_clk rise 0.0000  3.1763          6.8161     core_clk rise 8.0000  2.7278           +0.1666  -0.3000      -0.3583  +0.2437
   H1    core_clk rise 0.0000  1.2590          0.1568     core_clk rise 0.0000  1.4279           -0.0698  +0.0500      -0.0942  +0.1019
   ====  ====================  ==============  =========  ====================  ===============  =======  ===========  =======  =======
