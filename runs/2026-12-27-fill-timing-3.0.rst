Release 3.0 timed with its metal fill
=====================================

Release 3.0's GDS holds 970,904 Metal1 to Metal5 fill squares from our own
filler, which keeps the kit's 0.42 um spacing but tries more grid origins
than the kit's, so more squares sit beside signal wires. Neither the flow's
extraction nor sign-off's sees them, since they exist only in the GDS. Run
``fill-timing-3.0`` prices their coupling on the release layout (``91acc42``,
run ``release-3.0``)::

  make fill_timing FILL_DEF=build/release-3.0-build/flow/final/tarawa_abc.def \
    FILL_OUT=build/h31-fill FILL_SIGNOFF=build/release-3.0-build/signoff/tarawa_abc_125/report.json

It took 4 min 8 s on eight jobs of one thread each.

Method
------

``scripts/fill_timing.py`` reads the squares of datatype 22 on Metal1 to
Metal5 from the GDS next to the DEF, checks that the GDS outline is the DEF's
die, and writes a copy of the DEF with every square as a rectangle of a
special net ``FILL`` of use GROUND. The extractor counts coupling to such a
net as capacitance to ground. The copy is extracted by the flow's own
extraction (``flow/rcx.tcl``, with the kit's rules and the technology LEF's
cut resistance), and so are the DEF without fill and five copies with the fill of
one layer each, which tell which layer adds most to a net. Each extraction
must see exactly as many more wires as it was given squares::

  fill Metal1 8/22: 103777 squares
  fill Metal2 10/22: 262762 squares
  fill Metal3 30/22: 142677 squares
  fill Metal4 50/22: 223105 squares
  fill Metal5 67/22: 238583 squares
  extraction fill: 1352066 wires, 970904 more than without fill

Each corner reads a copy whose capacitance unit is scaled by 1.12, 1 or 0.88,
as sign-off scales it. Both modes are then timed at every corner by the router
in ``scripts/fill_timing.tcl``, as sign-off's timing script sets them up: the
corner's Liberty with the kit's pad views, the mode's constraints with their
5% derate, propagated clocks, on-chip variation, recovery, removal and gated
clock checks, and the SPEF read after the constraints.

Without fill our three SPEF files are sign-off's byte for byte, apart from
the date line, and our worst slacks come within 1.6 ps of report.json (table
below). The largest differences are +1.6 ps in shift setup at the slow
corner, -0.8 ps in shift setup at the fast corner and -0.6 ps in functional
setup at the slow corner. They are the timer's. In a trial on the same
inputs, OpenROAD's timer gave sign-off's +0.2316 ns exactly for func at the
slow corner. The script fails
when the run without fill is more than 5 ps from sign-off.

Grounded fill is a bound from above on floating fill. A floating square
between a wire and its surroundings adds capacitance in series, and grounding
any conductor can only raise another conductor's capacitance to ground, so
every net's capacitance here is at least what the real floating fill gives.
It is a bound on capacitance, not on each slack. The fill slows the clock
trees as well, and a later capture clock gives setup slack back and takes
hold slack away.

Results
-------

Total net capacitance rose by 4.53%, from 378.70 to 395.87 pF at the typical
scale. No slack went negative, and no endpoint fails in any mode or corner.

.. table:: Worst slack with and without fill (ns)

   =====  ===============  =====  ========  ========  =========  =======
   Mode   Corner           Check  Sign-off  No fill   With fill  Change
   =====  ===============  =====  ========  ========  =========  =======
   func   slow_1p08V_125C  setup  +0.2316   +0.2310   +0.2314    +0.0004
   func   slow_1p08V_125C  hold   +0.2501   +0.2501   +0.2693    +0.0193
   func   typ_1p20V_25C    setup  +0.6495   +0.6496   +0.6481    -0.0015
   func   typ_1p20V_25C    hold   +0.1619   +0.1624   +0.1753    +0.0129
   func   fast_1p32V_m40C  setup  +0.7788   +0.7789   +0.7758    -0.0031
   func   fast_1p32V_m40C  hold   +0.1021   +0.1023   +0.1092    +0.0070
   shift  slow_1p08V_125C  setup  +0.7966   +0.7982   +0.7837    -0.0144
   shift  slow_1p08V_125C  hold   +0.2791   +0.2789   +0.2539    -0.0251
   shift  typ_1p20V_25C    setup  +4.2255   +4.2257   +4.2074    -0.0183
   shift  typ_1p20V_25C    hold   +0.1711   +0.1715   +0.1577    -0.0138
   shift  fast_1p32V_m40C  setup  +6.0401   +6.0393   +6.0334    -0.0059
   shift  fast_1p32V_m40C  hold   +0.1019   +0.1021   +0.0980    -0.0041
   =====  ===============  =====  ========  ========  =========  =======

The worst setup slack with fill is +0.2314 ns (func, slow) and the worst hold
slack +0.0980 ns (shift, fast).

The ten nets whose capacitance grew most are below. "Alone" is the growth
with the fill of that layer only, the layer that adds most. The layers do
not add up exactly: over the 200 nets that grew most, the five single-layer
growths sum to 0.68 to 1.31 times the growth with all fill (median 0.96).
All ten are long nets of the readout output near the pads, in ``u_host``
(``high_data`` and ``low_data`` inputs and resets, and the selects and
inputs of the scan muxes).

.. table:: Nets with the largest growth (fF, typical scale)

   ==========  ======  =====  ======  ======  ======  =================================================
   Net         Before  After  Growth  Layer   Alone   Loads
   ==========  ======  =====  ======  ======  ======  =================================================
   _39033_     129.5   189.4  +60.0   Metal3  +21.7   ``u_host.high_data[3]`` D
   net11652    87.2    144.4  +57.3   Metal4  +23.6   ``u_host.u_scan_low_mux_2``, ``u_scan_high_mux_2`` A1
   _39027_     104.9   160.1  +55.2   Metal3  +20.3   ``u_host.high_data[0]`` D
   net13194    107.9   163.1  +55.2   Metal5  +19.9   ``u_host.low_data[2]`` D
   net4322     210.0   261.6  +51.6   Metal5  +35.1   six readout scan mux selects
   net13169    130.5   176.8  +46.2   Metal3  +17.3   ``u_host.stream_word[19]`` SCD
   net13198    109.6   150.7  +41.2   Metal5  +15.8   ``rebuffer13628``
   net13184    117.0   155.6  +38.6   Metal3  +17.3   ``_77381_``
   net9973     117.3   155.5  +38.2   Metal3  +18.4   ``rebuffer9323``, ``rebuffer8775``
   net12933    117.4   155.5  +38.1   Metal5  +16.4   ``u_host.low_data[3]``, ``low_data[1]`` RESET_B
   ==========  ======  =====  ======  ======  ======  =================================================

Worst paths
~~~~~~~~~~~

S1 (``error_c4[47]`` to ``weights[19]`` in lane 3) stays the worst setup
path and gains 0.4 ps. The fill slows both of its clock branches more than
its data path::

  no fill    3.1758 error_c4[47]/CLK   10.0031 data arrival   10.7282 weights[19]/CLK   0.2310 slack
  with fill  3.2334 error_c4[47]/CLK   10.0778 data arrival   10.8001 weights[19]/CLK   0.2314 slack

The launch latency grew by 57.6 ps, the data path by 17.1 ps and the capture
latency by 71.9 ps, and the reconvergence credit by 3.1 ps. Lane 0's path
from ``booth_double[10]`` to ``weights[29]`` lost 37.2 ps and is now the
fourth worst, at +0.2444 ns. Of the 708 setup checks under 1 ns over both
modes and all corners, the largest losses are at lane 3's ``error_c4`` inputs from
``u_sequencer.mu_c3[0]``, 0.19 to 0.22 ns each (``error_c4[14]`` from
+0.5965 to +0.4061 ns). The worst hold path H1 (``count_held_off[5]`` to
``header_words[103]``, shift, fast) loses 4.1 ps to +0.0980 ns, as its
capture latency grew by 31.3 ps and its launch by 25.7 ps. Of the 38,971 hold
checks under 1 ns, the largest loss is 89 ps at ``u_readout_fifo.read_data``
in shift at the slow corner (+0.6422 to +0.5535 ns). The worst endpoint
moved in five cases: func typ setup from ``rd_data[4]`` to ``rd_data[7]``,
shift typ and fast setup from ``high_data[3]`` SCE to ``high_data[6]`` and
``high_valid`` SCE, func slow hold from ``bins_a0_0`` ``B_DIN[18]`` to
``B_DIN[29]``, and func fast hold to ``u_host.header_words[102]``. The
largest loss of any endpoint is 0.397 ns in setup, on a shift path with
37 ns of slack.

Since no slack goes negative, no net needs more room from the fill. On a
failing run the script lists the nets that slow the failing paths (the
launch clock and data nets for setup, the capture clock nets for hold), by
their growth and with the layer that adds most.

Checks seen to fail
-------------------

- The release build's GDS before the fill (``6_final.gds``, same outline)::

    FAIL ... has no fill squares on Metal1, Metal2, Metal3, Metal4, Metal5; a layout without its fill cannot be timed with it

- A copy of the release DEF whose die is 2,900 um square::

    FAIL the GDS outline [0, 0, 3220000, 3220000] is not the DEF's die [0, 0, 2900000, 2900000]; the two are of different layouts

- The constraints with core_clk at 7.75 ns: the run without fill parts from
  sign-off, six endpoints fail with fill, and the nets of S1's launch branch
  and data path are listed::

    func slow_1p08V_125C setup: -0.0190 ns without fill, sign-off has +0.2316 ns
    6 endpoint checks miss timing with the fill
    FAIL 2 faults in the fill timing

What was not checked
--------------------

The fill is priced as grounded, so net-to-net coupling through floating
squares is turned into ground capacitance, and no crosstalk analysis was
run. The kit's TopMetal1 and TopMetal2 fill and our Activ and GatPoly fill
were left out, although TopMetal1 fill lies over Metal5 wiring. Coupling
below the extractor's 0.1 fF threshold is grounded with or without fill. The
corner scaling is applied to the fill's coupling as to the rest. Nothing in
release 3.0 was changed.
