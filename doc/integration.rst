tarawa-abc integration
======================

tarawa-abc is a square die of 3,220 um with 80 pads, 20 on each edge, and is
packaged in an 80-pin QFN. Each pad is bonded to the package pin that faces
it, so the pad order of the specification (tarawa-abc specification, Pads) is
also the pin order of the package.

This note describes release 3.0. Its ``core_clk`` is signed off at 125 MHz
(8.0 ns), and the same die is also sold at 103 MHz (9.708 ns). The pads keep
release 2.0's order and sides, and ``push_error`` (tarawa-abc interface,
Settings), which release 2.1 made in metal on a spare island, is now part of
the RTL. Each generated part of the note names the layout and the sign-off
run that its figures come from.

Die and core
------------

The core follows from the macro and cell area at 52% utilization, as derived
in the specification (Floorplan) and again at RTL freeze from a layout of the
frozen RTL (RTL freeze of release 3.0 and its outline). All coordinates here
are in um from the lower left (south-west) corner of the die, seen from the
top.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - size or place
   * - die
     - 3,220 x 3,220 um, from (0, 0) to (3220, 3220)
   * - core
     - 2,480 x 2,480 um, from (370, 370) to (2850, 2850)
   * - pad ring depth
     - 320 um (seal ring offset 70, bond pad 70, I/O cell 180)
   * - core ring space
     - 50 um between the I/O cells and the core
   * - corner cells
     - ``sg13g2_Corner``, 180 x 180 um, one in each corner of the ring
   * - pad slots
     - 20 an edge between the corner cells, at a pitch of 129 um
   * - I/O cells
     - 80 x 180 um, centred in their slots
   * - bond pads
     - ``bondpad_70x70``, on the outer edge of each I/O cell, centre 105 um from the die edge

The die is the core with 370 um on each side for the pad ring and the core
ring space. The 2,580 um between the corner cells give each of the 20 slots
129 um, so the pitch follows the die (126.5 um on release 2.0's die of
3,170 um). A pad's I/O cell is placed on a whole um, so its bond pad may sit
up to 0.5 um off the slot centre.

The seal ring sits at the die edge, and metal fill covers the die inside it.
The pads fill 1,600 um of the 2,580 um between the corner cells. The gaps
hold I/O filler cells, and the core and I/O supply rails of the pad ring run
through every cell by abutment.

Pins and bonding
----------------

Pin 1 is the first pad of the west edge from the north-west corner, and the
pins are numbered anticlockwise seen from the top, as is usual for a QFN. So
the west edge carries pins 1 to 20 from north to south, the south edge 21 to
40 from west to east, the east edge 41 to 60 from south to north and the north
edge 61 to 80 from east to west. The package's pin 1 mark goes at the
north-west corner.

The table and the diagram below are written from the final DEF by
``scripts/pad_list.py``, which also checks the count, the order and the pad
cell of every pad against the specification's pad list, and the centre of
every pad cell against its slot. The centre given is that of the bond pad.
The I/O cell lies behind it on the same line, towards the core. To write them
again after a layout change, run ``make pad_list_document``.

.. pad-list begin
.. Written by scripts/pad_list.py from the final DEF of release-3.1. Edit the script, not this part.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 26 19 19

   * - pin
     - edge
     - signal or supply
     - pad cell
     - bond pad x (um)
     - bond pad y (um)
   * - 1
     - west
     - ``adc_clk``
     - sg13g2_IOPadIn
     - 105.0
     - 2836.0
   * - 2
     - west
     - ``adc_a[15]``
     - sg13g2_IOPadIn
     - 105.0
     - 2707.0
   * - 3
     - west
     - ``adc_a[14]``
     - sg13g2_IOPadIn
     - 105.0
     - 2578.0
   * - 4
     - west
     - ``adc_a[13]``
     - sg13g2_IOPadIn
     - 105.0
     - 2449.0
   * - 5
     - west
     - ``adc_a[12]``
     - sg13g2_IOPadIn
     - 105.0
     - 2320.0
   * - 6
     - west
     - ``VDD``
     - sg13g2_IOPadVdd
     - 105.0
     - 2191.0
   * - 7
     - west
     - ``adc_a[11]``
     - sg13g2_IOPadIn
     - 105.0
     - 2062.0
   * - 8
     - west
     - ``adc_a[10]``
     - sg13g2_IOPadIn
     - 105.0
     - 1933.0
   * - 9
     - west
     - ``adc_a[9]``
     - sg13g2_IOPadIn
     - 105.0
     - 1804.0
   * - 10
     - west
     - ``adc_a[8]``
     - sg13g2_IOPadIn
     - 105.0
     - 1675.0
   * - 11
     - west
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 105.0
     - 1546.0
   * - 12
     - west
     - ``adc_a[7]``
     - sg13g2_IOPadIn
     - 105.0
     - 1417.0
   * - 13
     - west
     - ``adc_a[6]``
     - sg13g2_IOPadIn
     - 105.0
     - 1288.0
   * - 14
     - west
     - ``adc_a[5]``
     - sg13g2_IOPadIn
     - 105.0
     - 1159.0
   * - 15
     - west
     - ``adc_a[4]``
     - sg13g2_IOPadIn
     - 105.0
     - 1030.0
   * - 16
     - west
     - ``VSS``
     - sg13g2_IOPadVss
     - 105.0
     - 901.0
   * - 17
     - west
     - ``adc_a[3]``
     - sg13g2_IOPadIn
     - 105.0
     - 772.0
   * - 18
     - west
     - ``adc_a[2]``
     - sg13g2_IOPadIn
     - 105.0
     - 643.0
   * - 19
     - west
     - ``adc_a[1]``
     - sg13g2_IOPadIn
     - 105.0
     - 514.0
   * - 20
     - west
     - ``adc_a[0]``
     - sg13g2_IOPadIn
     - 105.0
     - 385.0
   * - 21
     - south
     - ``core_clk``
     - sg13g2_IOPadIn
     - 385.0
     - 105.0
   * - 22
     - south
     - ``adc_push``
     - sg13g2_IOPadIn
     - 514.0
     - 105.0
   * - 23
     - south
     - ``adc_blank``
     - sg13g2_IOPadIn
     - 643.0
     - 105.0
   * - 24
     - south
     - ``adc_mode``
     - sg13g2_IOPadIn
     - 772.0
     - 105.0
   * - 25
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 901.0
     - 105.0
   * - 26
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 1030.0
     - 105.0
   * - 27
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 1159.0
     - 105.0
   * - 28
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 1288.0
     - 105.0
   * - 29
     - south
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 1417.0
     - 105.0
   * - 30
     - south
     - ``rst_n``
     - sg13g2_IOPadIn
     - 1546.0
     - 105.0
   * - 31
     - south
     - ``scan_en``
     - sg13g2_IOPadIn
     - 1675.0
     - 105.0
   * - 32
     - south
     - ``test_mode``
     - sg13g2_IOPadIn
     - 1804.0
     - 105.0
   * - 33
     - south
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 1933.0
     - 105.0
   * - 34
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 2062.0
     - 105.0
   * - 35
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 2191.0
     - 105.0
   * - 36
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 2320.0
     - 105.0
   * - 37
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 2449.0
     - 105.0
   * - 38
     - south
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 2578.0
     - 105.0
   * - 39
     - south
     - ``host_ready``
     - sg13g2_IOPadOut30mA
     - 2707.0
     - 105.0
   * - 40
     - south
     - ``host_error``
     - sg13g2_IOPadOut30mA
     - 2836.0
     - 105.0
   * - 41
     - east
     - ``cmd_data[0]``
     - sg13g2_IOPadIn
     - 3115.0
     - 385.0
   * - 42
     - east
     - ``cmd_data[1]``
     - sg13g2_IOPadIn
     - 3115.0
     - 514.0
   * - 43
     - east
     - ``cmd_data[2]``
     - sg13g2_IOPadIn
     - 3115.0
     - 643.0
   * - 44
     - east
     - ``cmd_data[3]``
     - sg13g2_IOPadIn
     - 3115.0
     - 772.0
   * - 45
     - east
     - ``cmd_frame``
     - sg13g2_IOPadIn
     - 3115.0
     - 901.0
   * - 46
     - east
     - ``host_clk``
     - sg13g2_IOPadIn
     - 3115.0
     - 1030.0
   * - 47
     - east
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 3115.0
     - 1159.0
   * - 48
     - east
     - ``rd_data[0]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 1288.0
   * - 49
     - east
     - ``rd_data[1]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 1417.0
   * - 50
     - east
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 3115.0
     - 1546.0
   * - 51
     - east
     - ``rd_data[2]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 1675.0
   * - 52
     - east
     - ``rd_data[3]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 1804.0
   * - 53
     - east
     - ``rd_valid``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 1933.0
   * - 54
     - east
     - ``rd_clk``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 2062.0
   * - 55
     - east
     - ``rd_data[4]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 2191.0
   * - 56
     - east
     - ``rd_data[5]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 2320.0
   * - 57
     - east
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 3115.0
     - 2449.0
   * - 58
     - east
     - ``rd_data[6]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 2578.0
   * - 59
     - east
     - ``rd_data[7]``
     - sg13g2_IOPadOut30mA
     - 3115.0
     - 2707.0
   * - 60
     - east
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 3115.0
     - 2836.0
   * - 61
     - north
     - ``VSS``
     - sg13g2_IOPadVss
     - 2836.0
     - 3115.0
   * - 62
     - north
     - ``adc_b[0]``
     - sg13g2_IOPadIn
     - 2707.0
     - 3115.0
   * - 63
     - north
     - ``adc_b[1]``
     - sg13g2_IOPadIn
     - 2578.0
     - 3115.0
   * - 64
     - north
     - ``adc_b[2]``
     - sg13g2_IOPadIn
     - 2449.0
     - 3115.0
   * - 65
     - north
     - ``adc_b[3]``
     - sg13g2_IOPadIn
     - 2320.0
     - 3115.0
   * - 66
     - north
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 2191.0
     - 3115.0
   * - 67
     - north
     - ``adc_b[4]``
     - sg13g2_IOPadIn
     - 2062.0
     - 3115.0
   * - 68
     - north
     - ``adc_b[5]``
     - sg13g2_IOPadIn
     - 1933.0
     - 3115.0
   * - 69
     - north
     - ``adc_b[6]``
     - sg13g2_IOPadIn
     - 1804.0
     - 3115.0
   * - 70
     - north
     - ``adc_b[7]``
     - sg13g2_IOPadIn
     - 1675.0
     - 3115.0
   * - 71
     - north
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 1546.0
     - 3115.0
   * - 72
     - north
     - ``adc_b[8]``
     - sg13g2_IOPadIn
     - 1417.0
     - 3115.0
   * - 73
     - north
     - ``adc_b[9]``
     - sg13g2_IOPadIn
     - 1288.0
     - 3115.0
   * - 74
     - north
     - ``adc_b[10]``
     - sg13g2_IOPadIn
     - 1159.0
     - 3115.0
   * - 75
     - north
     - ``adc_b[11]``
     - sg13g2_IOPadIn
     - 1030.0
     - 3115.0
   * - 76
     - north
     - ``VDD``
     - sg13g2_IOPadVdd
     - 901.0
     - 3115.0
   * - 77
     - north
     - ``adc_b[12]``
     - sg13g2_IOPadIn
     - 772.0
     - 3115.0
   * - 78
     - north
     - ``adc_b[13]``
     - sg13g2_IOPadIn
     - 643.0
     - 3115.0
   * - 79
     - north
     - ``adc_b[14]``
     - sg13g2_IOPadIn
     - 514.0
     - 3115.0
   * - 80
     - north
     - ``adc_b[15]``
     - sg13g2_IOPadIn
     - 385.0
     - 3115.0

.. code-block:: text

   tarawa_abc, die 3220 x 3220 um, pad pitch 129 um, top view, not to scale, * marks pin 1

                   80 79 78 77 76 75 74 73 72 71 70 69 68 67 66 65 64 63 62 61
                +---------------------------------------------------------------+
     adc_clk  1 |*                                                              | 60 IOVDD
   adc_a[15]  2 |                                                               | 59 rd_data[7]
   adc_a[14]  3 |                                                               | 58 rd_data[6]
   adc_a[13]  4 |                                                               | 57 IOVSS
   adc_a[12]  5 |                                                               | 56 rd_data[5]
         VDD  6 |                                                               | 55 rd_data[4]
   adc_a[11]  7 |                                                               | 54 rd_clk
   adc_a[10]  8 |                                                               | 53 rd_valid
    adc_a[9]  9 |                                                               | 52 rd_data[3]
    adc_a[8] 10 |                                                               | 51 rd_data[2]
       IOVDD 11 |                                                               | 50 IOVDD
    adc_a[7] 12 |                                                               | 49 rd_data[1]
    adc_a[6] 13 |                                                               | 48 rd_data[0]
    adc_a[5] 14 |                                                               | 47 IOVSS
    adc_a[4] 15 |                                                               | 46 host_clk
         VSS 16 |                                                               | 45 cmd_frame
    adc_a[3] 17 |                                                               | 44 cmd_data[3]
    adc_a[2] 18 |                                                               | 43 cmd_data[2]
    adc_a[1] 19 |                                                               | 42 cmd_data[1]
    adc_a[0] 20 |                                                               | 41 cmd_data[0]
                +---------------------------------------------------------------+
                   21 22 23 24 25 26 27 28 29 30 31 32 33 34 35 36 37 38 39 40

   north edge
     61 VSS         62 adc_b[0]    63 adc_b[1]    64 adc_b[2]    65 adc_b[3]
     66 IOVSS       67 adc_b[4]    68 adc_b[5]    69 adc_b[6]    70 adc_b[7]
     71 IOVDD       72 adc_b[8]    73 adc_b[9]    74 adc_b[10]   75 adc_b[11]
     76 VDD         77 adc_b[12]   78 adc_b[13]   79 adc_b[14]   80 adc_b[15]

   south edge
     21 core_clk    22 adc_push    23 adc_blank   24 adc_mode    25 VDD
     26 VSS         27 VDD         28 VSS         29 IOVDD       30 rst_n
     31 scan_en     32 test_mode   33 IOVSS       34 VDD         35 VSS
     36 VDD         37 VSS         38 IOVSS       39 host_ready  40 host_error

.. pad-list end


Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - supply
     - pads
     - voltage (V)
     - feeds
   * - VDD
     - 6
     - 1.2 (1.08 to 1.32)
     - core ring, core grid, cells and SRAMs (``VDD!`` and ``VDDARRAY!``)
   * - VSS
     - 6
     - 0
     - core ring, core grid, cells and SRAMs (``VSS!``)
   * - IOVDD
     - 5
     - 3.3 (3.0 to 3.6)
     - output drivers and input stages of the I/O cells
   * - IOVSS
     - 5
     - 0
     - output drivers and input stages of the I/O cells

The range in brackets is that of the slow and fast corners at which the chip
is timed. Every supply pad must be bonded. VSS and IOVSS are separate nets on
the die.

The core supply pads sit on the west, north and south edges (one VDD and one
VSS on the west and north, four of each on the south). Each bond pad feeds the
supply rails of its I/O cell, and these rails run round the die through every
I/O cell and filler by abutment. The core ring, 12 um wide TopMetal1 and
TopMetal2 lines in the 50 um between the pads and the core, is joined to the
supply rails of every pad cell. On the west and east edges the grid generator
draws these joins as TopMetal2 straps onto the ring's TopMetal1 side. On the
north and south edges, where the ring itself is TopMetal2, each pad cell
gets a 20 um TopMetal2 strap from its vdd rail to the VDD ring and a
TopMetal1 strap from its vss rail to the VSS ring (runs/, pad straps). The
VDD strap joins the rail through its own TopVia2 cuts, except in a VDD pad
cell, whose vdd pin already has a TopMetal2 piece joined to the rail by the
cell's own cuts: there the strap lands on that piece and adds no cut. From
the ring the grid runs as TopMetal2
horizontal and TopMetal1 vertical straps (4 um every 60 um), Metal5 straps
parallel to the rows, and the Metal1 rails of the cells. Metal5 straps over
each SRAM cross its Metal4 supply pins. The east edge has no core supply pad,
because its I/O supply pads are needed beside the readout outputs
(specification, Pads), so that side of the grid is fed through the ring from
the other three edges. IOVDD and IOVSS are not taken into the core.

The power, currents and drops below are sign-off's, for the bench's workload
run at the typical corner. Sign-off reports power by instance. We count the
pad cells on the I/O rail and every other instance on the core rail, which is
also how its static analysis loads VDD and VSS. That analysis feeds each net
at its bond pads, so the current of a VDD or VSS pad is the current that
crosses the edge of its bond pad, and the pads of a net add up to the rail's
current. IOVDD and IOVSS have no analysis of their own, so each of their pads
is given an even share of the I/O rail. The current density is the worst that
``scripts/current_density.py`` finds on the grid, the ring and the pad
connections, against the DC limits of the technology LEF.

.. supplies begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1 and release-3.1. Edit the script, not this part.

Sign-off's power analysis runs the bench's ``workload`` run with ``core_clk`` at 8.0 ns (125 MHz) in functional use at the typical corner. The chip takes 36.52 mW, 9.49 mW of it in the clock network.

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 16 16 16 18

   * - rail
     - V
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - current (mA)
   * - core
     - 1.2
     - 16.80
     - 6.10
     - 0.149
     - 23.05
     - 19.21
   * - I/O
     - 3.3
     - 4.20
     - 9.27
     - 0.000
     - 13.47
     - 4.08

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 30 18

   * - pin
     - edge
     - supply
     - current (mA)
     - share of the net
   * - 6
     - west
     - ``VDD``
     - 4.55
     - 24%
   * - 11
     - west
     - ``IOVDD``
     - 0.82 (even share)
     - 20%
   * - 16
     - west
     - ``VSS``
     - 5.66
     - 30%
   * - 25
     - south
     - ``VDD``
     - 2.93
     - 15%
   * - 26
     - south
     - ``VSS``
     - 1.95
     - 10%
   * - 27
     - south
     - ``VDD``
     - 2.17
     - 11%
   * - 28
     - south
     - ``VSS``
     - 1.94
     - 10%
   * - 29
     - south
     - ``IOVDD``
     - 0.82 (even share)
     - 20%
   * - 33
     - south
     - ``IOVSS``
     - 0.82 (even share)
     - 20%
   * - 34
     - south
     - ``VDD``
     - 2.03
     - 11%
   * - 35
     - south
     - ``VSS``
     - 1.84
     - 10%
   * - 36
     - south
     - ``VDD``
     - 2.44
     - 13%
   * - 37
     - south
     - ``VSS``
     - 2.27
     - 12%
   * - 38
     - south
     - ``IOVSS``
     - 0.82 (even share)
     - 20%
   * - 47
     - east
     - ``IOVSS``
     - 0.82 (even share)
     - 20%
   * - 50
     - east
     - ``IOVDD``
     - 0.82 (even share)
     - 20%
   * - 57
     - east
     - ``IOVSS``
     - 0.82 (even share)
     - 20%
   * - 60
     - east
     - ``IOVDD``
     - 0.82 (even share)
     - 20%
   * - 61
     - north
     - ``VSS``
     - 5.44
     - 28%
   * - 66
     - north
     - ``IOVSS``
     - 0.82 (even share)
     - 20%
   * - 71
     - north
     - ``IOVDD``
     - 0.82 (even share)
     - 20%
   * - 76
     - north
     - ``VDD``
     - 4.97
     - 26%

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 22

   * - net
     - worst static drop (mV)
     - of the supply
     - average drop (mV)
   * - ``VDD``
     - 1.42
     - 0.12%
     - 0.65
   * - ``VSS``
     - 1.96
     - 0.16%
     - 0.72

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - layer
     - ``VDD`` worst of the limit
     - ``VSS`` worst of the limit
   * - Metal1
     - 11.2% (0.049 mA over 0.44 um)
     - 11.2% (0.049 mA over 0.44 um)
   * - Via1
     - 1.0% (0.040 mA over 10 cuts)
     - 1.2% (0.049 mA over 10 cuts)
   * - Metal2
     - 0.4% (0.003 mA over 0.29 um)
     - 0.9% (0.005 mA over 0.29 um)
   * - Via2
     - 1.0% (0.040 mA over 10 cuts)
     - 1.2% (0.049 mA over 10 cuts)
   * - Metal3
     - 0.2% (0.001 mA over 0.2 um)
     - 0.3% (0.001 mA over 0.2 um)
   * - Via3
     - 1.0% (0.040 mA over 10 cuts)
     - 1.2% (0.049 mA over 10 cuts)
   * - Metal4
     - 0.4% (0.039 mA over 4.42 um)
     - 0.9% (0.082 mA over 4.42 um)
   * - Via4
     - 1.0% (0.040 mA over 10 cuts)
     - 1.2% (0.049 mA over 10 cuts)
   * - Metal5
     - 1.5% (0.035 mA over 1.2 um)
     - 1.4% (0.034 mA over 1.2 um)
   * - TopVia1
     - 0.7% (0.040 mA over 4 cuts)
     - 0.9% (0.049 mA over 4 cuts)
   * - TopMetal1
     - 0.7% (1.758 mA over 16.5 um)
     - 1.2% (2.455 mA over 13.33 um)
   * - TopVia2
     - 0.5% (0.284 mA over 6 cuts)
     - 0.3% (1.252 mA over 36 cuts)
   * - TopMetal2
     - 0.6% (2.051 mA over 20 um)
     - 0.6% (1.252 mA over 13.33 um)

The worst is 11.2% of the technology LEF's limit, on Metal1 of ``VDD``.

.. supplies end

Power by unit and kind
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power by instance is summed by unit and by kind with
``make power_breakdown`` (``scripts/power_breakdown.py``), which attributes
the unnamed logic and clock buffers by connectivity (runs/, power of
release 3.0 by unit and kind). Sign-off prices an SRAM's reads by the square
of its enable's duty, so the SRAM figures are low. ``make sram_energy``
counts every macro's accesses in the workload on the RTL and prices them at
the typical Liberty energy, and bounds the drop and the pad currents again
with the difference. Both SRAM figures are estimates: ours prices each
access at the Liberty's energy for its clock pin, and takes the other pins'
share from sign-off.

.. power begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1. Edit the script, not this part.

Sign-off's power on the workload at 8 ns (typical corner, ``release-3.1``) is 36.52 mW, 23.05 mW of it in the core and 13.47 mW in the pad cells.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - unit
     - power (mW)
     - of the core
   * - pads
     - 13.470
     - 
   * - clock tree core_clk
     - 7.852
     - 34.1%
   * - four lanes' canceller
     - 3.367
     - 14.6%
   * - eight bin SRAMs with read registers
     - 2.115
     - 9.2%
   * - capture FIFO
     - 2.062
     - 8.9%
   * - host link
     - 1.416
     - 6.1%
   * - four lanes' averager
     - 1.266
     - 5.5%
   * - four lanes' LMS update
     - 1.152
     - 5.0%
   * - clock tree host_clk
     - 0.937
     - 4.1%
   * - sequencer
     - 0.934
     - 4.1%
   * - clock tree adc_clk
     - 0.704
     - 3.1%
   * - four template SRAMs with read registers
     - 0.689
     - 3.0%
   * - spare cells
     - 0.222
     - 1.0%
   * - core bin readout
     - 0.171
     - 0.7%
   * - other
     - 0.133
     - 0.6%
   * - reset synchronizers
     - 0.026
     - 0.1%
   * - scan lock-up latches
     - 0.007
     - 0.0%

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - kind (sign-off's grouping)
     - power (mW)
   * - clock
     - 9.492
   * - sequential
     - 8.985
   * - combinational
     - 2.554
   * - macro
     - 2.021
   * - pad
     - 13.470

Sign-off prices the twelve SRAMs at 2.02 mW. Our count of their accesses in the workload (``release-3.1-sram-count``) at the typical Liberty energy gives 13.64 mW, 11.92 mW more, or 9.94 mA at 1.2 V. Both macro figures are estimates. With that current the static drop is at most 14.0 mV (sign-off: 1.96 mV), and the most loaded supply pad carries at most 15.6 mA.

.. power end

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 62

   * - clock
     - pin
     - period
     - entry and tree
   * - ``core_clk``
     - 21
     - 8.0 or 9.708 ns, by grade
     - south edge next to the south-west corner, one tree from the pad to every SRAM and core register
   * - ``adc_clk``
     - 1
     - 10 ns
     - west edge next to the north-west corner, to the port registers and the capture FIFO's write side in the west strip
   * - ``host_clk``
     - 46
     - 20 ns
     - east edge, within the east strip (host link and readout)
   * - ``rd_clk``
     - 54
     - 20 ns
     - output, a copy of ``host_clk`` among the readout pads

Edge rate at the clock inputs. The timing was signed off with the board's
driver modelled as the kit's ``sg13g2_buf_4``, which gives each clock pad a
0.53 ns rise and a 0.41 ns fall (10 to 90%, the I/O library's measure; 0.40
ns rise from 20 to 80%) at the slow corner. The pad's own limit is 3.5 ns,
the end of its characterized range. The board must give ``core_clk``,
``adc_clk`` and ``host_clk`` edges of at most 3.5 ns (10 to 90% at the pad).
Slower edges within that limit cost little: the pad's rise delay stays at
0.145 to 0.148 ns whatever the edge, its fall delay grows by about 0.53 ns
for each ns of edge (0.86 ns at 0.53 ns, 2.42 ns at 3.5 ns), which narrows
the low phase, and at the core side the rise slew stays at or under 0.201 ns
and the fall slew at 0.232 ns. Timed with 3.5 ns
edges at all three clock pads at the slow corner, every path of the release
1.0 layout kept positive slack (``rd_clk`` setup +0.324 ns against +0.460 ns,
hold +0.572 against +0.582 ns, the other clocks unchanged; narrowest
``core_clk`` pulse-width slack 3.76 ns). The fast and typical corners were
not timed with slower edges (run ``clock-edges``). That trial ran at 9.708 ns
and was not repeated at 8.0 ns, where each phase of ``core_clk`` is 0.854 ns
shorter.

The flow's final report lists these three pad pins as slew violations
against 0.22 ns. That figure is the constraints' clock-path slew target for
the clock trees (``set_max_transition -clock_path``), which the flow's timer
applies to the whole propagated clock network, bond pad and pad cell
included; sign-off's timer applies a clock-path limit only to ideal clocks,
so it judges neither the pads nor the trees by it. The project's
clock-network slew check (``scripts/clock_slew.tcl``) reads every pin from the
pads' core side through the tree buffers, muxes and gates to the clock pins,
at every corner and mode. On this release's layout it finds the ``core_clk``
pad's output and the ten readout pads' inputs over the target at the slow
corner, by up to 0.030 ns (runs/, hold buffers and clock-network slew,
measured in full). The pads' board side is held only by the pad's 3.5 ns
limit above.

The three input clocks are asynchronous to each other. In scan test
``core_clk`` takes the place of the other two at the roots of their trees
(see Test modes below).

Insertion is the late arrival of the rising edge at a clock pin, counted from
the clock's edge at the board driver, with the parasitics that sign-off
extracted and without the constraints' derates. Skew is the spread of the
arrivals within a group. The specification (Clock trees) holds insertion
under 3.5 ns at the slow corner and skew under 0.6 ns. The SRAM
clock pins are tapped earlier than the registers by the macros' internal
clock delay, which is taken from the hold time of their data inputs in the
Liberty of the corner, and that delay is added to the SRAM pins before the
skew is taken. So the ``core_clk`` row with SRAMs gives the skew that the
read and write paths see.

The ``rd_clk`` rows give the arrival of each ``host_clk`` edge at the
``rd_clk`` package pin, through the output pad into the 10 pF board load, and
the skew over that pin and the ten ``rd_data`` and ``rd_valid`` pins, which
the same edge reaches through the select of the output muxes. In scan shift
the registers keep the groups of their functional domain, but every one of
them is clocked by ``core_clk``. The ``adc_clk`` and ``host_clk`` trees then
hang behind their muxes on the ``core_clk`` pad, so the row of every register
shows how far the three trees lie apart. The chains cross from one tree to
another through lockup latches, and sign-off times hold across them in shift
mode (Core clock grades gives the worst hold slack of both modes). Only the
``rd_clk`` pin is given there, because the tester strobes the scan outputs
against ``core_clk``.

.. clock-note begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1 and release-3.1. Edit the script, not this part.

Internal clock delay counted into the skew of the SRAM pins: slow 0.908 ns (template SRAMs), 1.034 ns (bin SRAMs); fast 0.358 ns (template SRAMs), 0.396 ns (bin SRAMs).

Functional use:

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 10 16 10

   * - group
     - pins
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - ``core_clk`` registers
     - 3721
     - 2.738 to 2.996
     - 0.258
     - 1.181 to 1.338
     - 0.158
   * - ``adc_clk`` registers
     - 411
     - 1.628 to 1.713
     - 0.085
     - 0.715 to 0.736
     - 0.021
   * - ``host_clk`` registers
     - 434
     - 2.119 to 2.587
     - 0.468
     - 0.882 to 1.166
     - 0.284
   * - bin SRAMs (8, ports A and B)
     - 16
     - 1.898 to 2.032
     - 0.135
     - 0.833 to 0.913
     - 0.080
   * - template SRAMs (4)
     - 4
     - 1.923 to 1.937
     - 0.014
     - 0.844 to 0.863
     - 0.019
   * - ``core_clk`` registers and SRAMs
     - 3741
     - 1.898 to 2.996
     - 0.329
     - 0.833 to 1.338
     - 0.158
   * - ``rd_clk`` rising, against ``rd_data`` and ``rd_valid``
     - 10
     - 5.670
     - 0.017
     - 2.468
     - 0.013
   * - ``rd_clk`` falling, against ``rd_data`` and ``rd_valid``
     - 10
     - 6.157
     - 0.252
     - 2.403
     - 0.373

Scan shift, every register on ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 10 16 10

   * - group
     - pins
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - ``core_clk`` registers
     - 3721
     - 2.738 to 2.996
     - 0.258
     - 1.181 to 1.338
     - 0.158
   * - ``adc_clk`` registers
     - 411
     - 2.177 to 2.262
     - 0.085
     - 0.930 to 0.951
     - 0.021
   * - ``host_clk`` registers
     - 434
     - 3.332 to 3.772
     - 0.440
     - 1.387 to 1.652
     - 0.265
   * - bin SRAMs (8, ports A and B)
     - 16
     - 1.898 to 2.032
     - 0.135
     - 0.833 to 0.913
     - 0.080
   * - template SRAMs (4)
     - 4
     - 1.923 to 1.937
     - 0.014
     - 0.844 to 0.863
     - 0.019
   * - ``core_clk`` registers and SRAMs
     - 3741
     - 1.898 to 2.996
     - 0.329
     - 0.833 to 1.338
     - 0.158
   * - every register and SRAM
     - 4586
     - 1.898 to 3.772
     - 1.595
     - 0.833 to 1.652
     - 0.722
   * - ``rd_clk`` rising, pin only
     - 1
     - 6.855
     - 
     - 2.954
     - 
   * - ``rd_clk`` falling, pin only
     - 1
     - 7.370
     - 
     - 2.908
     - 

Sign-off's worst clock pin slew is 95 ps at the typical corner, against the 150 ps that it allows.

.. clock-note end

Local skew in the lanes
~~~~~~~~~~~~~~~~~~~~~~~

At 8.0 ns the tightest paths launch and capture inside one lane: C4, the last
stage of the LMS update, which ends at the weight registers, and the SRAM
reads, from a macro's clock pin to the register at its data pins
(specification, Clock trees and Timing). On these paths the skew within the
lane counts, more than the skew over the whole tree. A path's local skew is
its capture latency less its launch latency, at the slow corner with
sign-off's parasitics and without the derates, and an SRAM launches with its
internal clock delay added as above. A negative figure is setup lost. The
table gives the worst figure and the spread over each lane's paths, from
``scripts/clock_tree.tcl`` (``make check_clock_tree``), which holds them to
no limit. Lanes 0 and 1 belong to channel A and lanes 2 and 3 to channel B,
and a template SRAM's reads count for both lanes of its channel.

The floorplan puts each lane's LMS update beside its canceller. The last
column gives the distance between the centres of their registers, and the
line above the table how far the read registers sit from their SRAM's data
pins (``scripts/lane_placement.tcl``, ``make lane_placement``).

.. lanes begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1 and release-3.1. Edit the script, not this part.

Each of the 12 SRAMs has its 32 read registers 46.2 to 54.5 um from its data pins on average (63.0 um at most), and no other cell loads the read nets.

.. list-table::
   :header-rows: 1
   :widths: 7 19 13 13 15 15 18

   * - lane
     - channel
     - C4 worst (ns)
     - C4 spread (ns)
     - SRAM read worst (ns)
     - SRAM read spread (ns)
     - LMS to canceller (um)
   * - 0
     - A, lane 0
     - -0.034
     - 0.056
     - -0.012
     - 0.063
     - 420
   * - 1
     - A, lane 1
     - -0.021
     - 0.038
     - -0.031
     - 0.082
     - 402
   * - 2
     - B, lane 0
     - -0.047
     - 0.089
     - -0.045
     - 0.185
     - 323
   * - 3
     - B, lane 1
     - -0.030
     - 0.152
     - -0.040
     - 0.180
     - 787

The worst is -0.047 ns on a C4 path of lane 2, from ``u_core.gen_lane[2].u_lms.error_c4[1]$_DFF_PN0_/CLK`` to ``u_core.gen_lane[2].u_lms.weights[9]$_DFF_PN0_/CLK``.

Every clock group is within the specification's limits of insertion and skew at the slow corner.

.. lanes end

The worst setup path of ``release-3.0`` (S1, lane 3, ``error_c4[47]`` to
``weights[19]``) launches at 3.176 ns and captures at 2.728 ns, so 0.448 ns
of its period goes to the clock. The two clock paths share only the pad and
four ``sg13g2_buf_16`` stages, up to ``clkbuf_4_0_0__00652_`` at (1784,
1601) um, 1,300 to 1,600 um from the two registers. Of the 0.448 ns, 0.167 ns
lies on that shared trunk and the reconvergence credit gives it back. Another
0.183 ns is the 5% derate on the two separate branches of 1.7 to 2.0 ns, late
on the launch and early on the capture. Only 0.099 ns is a real difference of
the branches, as the same parasitics timed without the derate show (launch
3.025 ns, capture 2.872 ns).

The weight bank's branch is early because of where its gate stands. The
placer put lane 3's ``u_weight_gate`` at (1042, 1900) um, 900 um from its
registers at about (1335, 2769) um, so the branch leaves the trunk early and
reaches the gate at level 8 of the tree, and the gated subtree carries the
clock back to the lane over nets of 800 and 1,029 um. The C4 registers'
branch runs through fourteen buffers, among them five
within 25 um of each other at about (1795, 2421) um, whose short hops add
0.10 to 0.14 ns each. That is delay that the tree builder added to bring
these registers up to its target latency, within its 0.3 ns skew bound. A
gate placed inside its lane would split from the C4 registers' branch much
further down the tree, where the reconvergence credit also takes back most of
the branch derate. The next release's tree places every clock gate beside
its registers for this reason.

.. list-table:: Clock branches of S1 below the shared trunk (slow corner, ``release-3.0``)
   :header-rows: 1
   :widths: 34 33 33

   * - 
     - launch, ``error_c4[47]``
     - capture, ``weights[19]``
   * - split from the trunk at
     - 1.205 ns (late)
     - 1.038 ns (early)
   * - stages below the split
     - 13 ``sg13g2_buf_16``, one ``sg13g2_buf_2`` leaf
     - 4 ``sg13g2_buf_16``, the gate, 6 ``sg13g2_buf_16``
   * - longest nets
     - 1,095 and 906 um
     - 1,337, 1,109, 1,029 and 800 um
   * - arrival with derate
     - 3.176 ns
     - 2.728 ns
   * - arrival without derate
     - 3.025 ns
     - 2.872 ns

Gated groups
~~~~~~~~~~~~

Release 3.1 stops the lane units' clocks while they have no work
(specification, Activity clock gates). Each clock gate is the root of its
own subtree, and the layout sets it at the centre of its registers before
the tree is built. The table gives every gate's group at the slow corner,
from ``scripts/clock_tree.tcl``, with the same parasitics and without the
derates, as above.

.. gated-groups begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1 and release-3.1. Edit the script, not this part.

The 82 clock gates of ``core_clk``, ``adc_clk`` and ``host_clk`` each head a group of register and SRAM clock pins. Within a group the skew is 0.001 to 0.085 ns, and each gate sees the edge 0.473 to 0.891 ns before its first register, which its enable path gives up.

.. list-table::
   :header-rows: 1
   :widths: 46 8 12 14 10 10

   * - gate
     - pins
     - gate clock (ns)
     - insertion (ns)
     - skew (ns)
     - lead (ns)
   * - ``u_core.bins_a0_0.u_read_data_gate``
     - 32
     - 2.223
     - 2.924 to 2.929
     - 0.004
     - 0.702
   * - ``u_core.bins_a0_1.u_read_data_gate``
     - 32
     - 2.339
     - 2.942 to 2.951
     - 0.009
     - 0.603
   * - ``u_core.bins_a1_0.u_read_data_gate``
     - 32
     - 2.354
     - 2.922 to 2.929
     - 0.008
     - 0.568
   * - ``u_core.bins_a1_1.u_read_data_gate``
     - 32
     - 2.298
     - 2.901 to 2.903
     - 0.003
     - 0.603
   * - ``u_core.bins_b0_0.u_read_data_gate``
     - 32
     - 2.409
     - 2.960 to 2.964
     - 0.004
     - 0.551
   * - ``u_core.bins_b0_1.u_read_data_gate``
     - 32
     - 2.411
     - 2.963 to 2.967
     - 0.005
     - 0.552
   * - ``u_core.bins_b1_0.u_read_data_gate``
     - 32
     - 2.329
     - 2.987 to 2.993
     - 0.005
     - 0.658
   * - ``u_core.bins_b1_1.u_read_data_gate``
     - 32
     - 2.330
     - 2.989 to 2.996
     - 0.007
     - 0.659
   * - ``u_core.gen_lane[0].u_averager.u_bin_gate``
     - 32
     - 2.338
     - 2.917 to 2.929
     - 0.012
     - 0.579
   * - ``u_core.gen_lane[0].u_averager.u_capture_gate``
     - 35
     - 2.185
     - 2.908 to 2.940
     - 0.032
     - 0.723
   * - ``u_core.gen_lane[0].u_averager.u_port_a_gate``
     - 13
     - 2.353
     - 2.888 to 2.895
     - 0.006
     - 0.535
   * - ``u_core.gen_lane[0].u_averager.u_port_b_gate``
     - 42
     - 2.223
     - 2.903 to 2.920
     - 0.017
     - 0.680
   * - ``u_core.gen_lane[0].u_canceller.u_baseline_gate``
     - 31
     - 2.410
     - 2.886 to 2.888
     - 0.002
     - 0.475
   * - ``u_core.gen_lane[0].u_canceller.u_capture_gate``
     - 17
     - 2.374
     - 2.875 to 2.881
     - 0.006
     - 0.502
   * - ``u_core.gen_lane[0].u_canceller.u_step_gate``
     - 171
     - 1.944
     - 2.835 to 2.908
     - 0.073
     - 0.891
   * - ``u_core.gen_lane[0].u_lms.u_step_gate``
     - 175
     - 2.067
     - 2.864 to 2.885
     - 0.021
     - 0.797
   * - ``u_core.gen_lane[0].u_lms.u_weight_gate``
     - 36
     - 2.324
     - 2.851 to 2.874
     - 0.023
     - 0.527
   * - ``u_core.gen_lane[1].u_averager.u_bin_gate``
     - 32
     - 2.340
     - 2.871 to 2.888
     - 0.017
     - 0.531
   * - ``u_core.gen_lane[1].u_averager.u_capture_gate``
     - 35
     - 2.340
     - 2.875 to 2.895
     - 0.020
     - 0.534
   * - ``u_core.gen_lane[1].u_averager.u_port_a_gate``
     - 13
     - 2.418
     - 2.896 to 2.896
     - 0.001
     - 0.477
   * - ``u_core.gen_lane[1].u_averager.u_port_b_gate``
     - 42
     - 2.219
     - 2.892 to 2.914
     - 0.021
     - 0.673
   * - ``u_core.gen_lane[1].u_canceller.u_baseline_gate``
     - 31
     - 2.274
     - 2.836 to 2.847
     - 0.010
     - 0.562
   * - ``u_core.gen_lane[1].u_canceller.u_capture_gate``
     - 17
     - 2.376
     - 2.889 to 2.907
     - 0.017
     - 0.513
   * - ``u_core.gen_lane[1].u_canceller.u_step_gate``
     - 155
     - 1.930
     - 2.786 to 2.846
     - 0.060
     - 0.856
   * - ``u_core.gen_lane[1].u_lms.u_step_gate``
     - 175
     - 2.144
     - 2.851 to 2.869
     - 0.019
     - 0.707
   * - ``u_core.gen_lane[1].u_lms.u_weight_gate``
     - 36
     - 2.237
     - 2.848 to 2.868
     - 0.020
     - 0.611
   * - ``u_core.gen_lane[2].u_averager.u_bin_gate``
     - 32
     - 2.372
     - 2.956 to 2.979
     - 0.023
     - 0.584
   * - ``u_core.gen_lane[2].u_averager.u_capture_gate``
     - 35
     - 2.371
     - 2.950 to 2.958
     - 0.008
     - 0.579
   * - ``u_core.gen_lane[2].u_averager.u_port_a_gate``
     - 13
     - 2.422
     - 2.906 to 2.908
     - 0.002
     - 0.484
   * - ``u_core.gen_lane[2].u_averager.u_port_b_gate``
     - 42
     - 2.372
     - 2.957 to 2.981
     - 0.024
     - 0.585
   * - ``u_core.gen_lane[2].u_canceller.u_baseline_gate``
     - 31
     - 2.396
     - 2.957 to 2.967
     - 0.009
     - 0.561
   * - ``u_core.gen_lane[2].u_canceller.u_capture_gate``
     - 17
     - 2.375
     - 2.911 to 2.917
     - 0.005
     - 0.537
   * - ``u_core.gen_lane[2].u_canceller.u_step_gate``
     - 171
     - 1.992
     - 2.878 to 2.950
     - 0.071
     - 0.887
   * - ``u_core.gen_lane[2].u_lms.u_step_gate``
     - 175
     - 2.114
     - 2.891 to 2.972
     - 0.081
     - 0.777
   * - ``u_core.gen_lane[2].u_lms.u_weight_gate``
     - 36
     - 2.213
     - 2.925 to 2.934
     - 0.009
     - 0.713
   * - ``u_core.gen_lane[3].u_averager.u_bin_gate``
     - 32
     - 2.374
     - 2.968 to 2.980
     - 0.012
     - 0.594
   * - ``u_core.gen_lane[3].u_averager.u_capture_gate``
     - 35
     - 2.373
     - 2.967 to 2.979
     - 0.012
     - 0.594
   * - ``u_core.gen_lane[3].u_averager.u_port_a_gate``
     - 13
     - 2.424
     - 2.898 to 2.900
     - 0.002
     - 0.474
   * - ``u_core.gen_lane[3].u_averager.u_port_b_gate``
     - 42
     - 2.375
     - 2.944 to 2.954
     - 0.010
     - 0.569
   * - ``u_core.gen_lane[3].u_canceller.u_baseline_gate``
     - 31
     - 2.411
     - 2.935 to 2.942
     - 0.007
     - 0.524
   * - ``u_core.gen_lane[3].u_canceller.u_capture_gate``
     - 17
     - 2.437
     - 2.945 to 2.961
     - 0.016
     - 0.508
   * - ``u_core.gen_lane[3].u_canceller.u_step_gate``
     - 155
     - 1.956
     - 2.823 to 2.904
     - 0.081
     - 0.868
   * - ``u_core.gen_lane[3].u_lms.u_step_gate``
     - 176
     - 1.987
     - 2.791 to 2.876
     - 0.085
     - 0.805
   * - ``u_core.gen_lane[3].u_lms.u_weight_gate``
     - 36
     - 2.378
     - 2.945 to 2.975
     - 0.030
     - 0.567
   * - ``u_core.tmpl_a_0.u_read_data_gate``
     - 32
     - 2.293
     - 2.866 to 2.878
     - 0.012
     - 0.572
   * - ``u_core.tmpl_a_1.u_read_data_gate``
     - 32
     - 2.361
     - 2.895 to 2.896
     - 0.002
     - 0.534
   * - ``u_core.tmpl_b_0.u_read_data_gate``
     - 32
     - 2.397
     - 2.921 to 2.972
     - 0.051
     - 0.524
   * - ``u_core.tmpl_b_1.u_read_data_gate``
     - 32
     - 2.396
     - 2.962 to 2.964
     - 0.002
     - 0.566
   * - ``u_core.u_bin_data_gate``
     - 32
     - 2.296
     - 2.919 to 2.946
     - 0.027
     - 0.623
   * - ``u_core.u_capture.u_fifo.g_entry[0]``
     - 35
     - 1.179
     - 1.692 to 1.697
     - 0.005
     - 0.513
   * - ``u_core.u_capture.u_fifo.g_entry[1]``
     - 35
     - 1.174
     - 1.707 to 1.713
     - 0.006
     - 0.533
   * - ``u_core.u_capture.u_fifo.g_entry[2]``
     - 35
     - 1.179
     - 1.701 to 1.709
     - 0.007
     - 0.522
   * - ``u_core.u_capture.u_fifo.g_entry[3]``
     - 35
     - 1.174
     - 1.699 to 1.703
     - 0.004
     - 0.525
   * - ``u_core.u_capture.u_fifo.g_entry[4]``
     - 35
     - 1.179
     - 1.694 to 1.698
     - 0.004
     - 0.515
   * - ``u_core.u_capture.u_fifo.g_entry[5]``
     - 35
     - 1.191
     - 1.696 to 1.699
     - 0.003
     - 0.505
   * - ``u_core.u_capture.u_fifo.g_entry[6]``
     - 35
     - 1.179
     - 1.691 to 1.697
     - 0.006
     - 0.511
   * - ``u_core.u_capture.u_fifo.g_entry[7]``
     - 35
     - 1.179
     - 1.693 to 1.699
     - 0.006
     - 0.513
   * - ``u_core.u_host.u_command_fifo.g_entry[0]``
     - 31
     - 2.005
     - 2.498 to 2.501
     - 0.003
     - 0.494
   * - ``u_core.u_host.u_command_fifo.g_entry[1]``
     - 31
     - 2.044
     - 2.524 to 2.528
     - 0.004
     - 0.480
   * - ``u_core.u_host.u_command_fifo.g_entry[2]``
     - 31
     - 1.993
     - 2.512 to 2.514
     - 0.003
     - 0.519
   * - ``u_core.u_host.u_command_fifo.g_entry[3]``
     - 31
     - 2.007
     - 2.501 to 2.518
     - 0.017
     - 0.494
   * - ``u_core.u_host.u_command_fifo.g_entry[4]``
     - 31
     - 2.040
     - 2.512 to 2.516
     - 0.004
     - 0.473
   * - ``u_core.u_host.u_command_fifo.g_entry[5]``
     - 31
     - 2.007
     - 2.493 to 2.497
     - 0.004
     - 0.486
   * - ``u_core.u_host.u_command_fifo.g_entry[6]``
     - 31
     - 2.028
     - 2.534 to 2.538
     - 0.005
     - 0.505
   * - ``u_core.u_host.u_command_fifo.g_entry[7]``
     - 31
     - 2.042
     - 2.526 to 2.532
     - 0.005
     - 0.484
   * - ``u_core.u_host.u_header_gate``
     - 128
     - 2.003
     - 2.843 to 2.874
     - 0.031
     - 0.841
   * - ``u_core.u_host.u_readout_fifo.g_entry[0]``
     - 33
     - 2.350
     - 2.890 to 2.905
     - 0.015
     - 0.540
   * - ``u_core.u_host.u_readout_fifo.g_entry[1]``
     - 33
     - 2.304
     - 2.864 to 2.884
     - 0.020
     - 0.560
   * - ``u_core.u_host.u_readout_fifo.g_entry[2]``
     - 33
     - 2.304
     - 2.842 to 2.857
     - 0.015
     - 0.537
   * - ``u_core.u_host.u_readout_fifo.g_entry[3]``
     - 33
     - 2.305
     - 2.859 to 2.876
     - 0.017
     - 0.554
   * - ``u_core.u_host.u_readout_fifo.g_entry[4]``
     - 33
     - 2.305
     - 2.870 to 2.877
     - 0.007
     - 0.565
   * - ``u_core.u_host.u_readout_fifo.g_entry[5]``
     - 33
     - 2.305
     - 2.876 to 2.888
     - 0.012
     - 0.571
   * - ``u_core.u_host.u_readout_fifo.g_entry[6]``
     - 33
     - 2.305
     - 2.851 to 2.868
     - 0.017
     - 0.546
   * - ``u_core.u_host.u_readout_fifo.g_entry[7]``
     - 33
     - 2.305
     - 2.845 to 2.865
     - 0.019
     - 0.541
   * - ``u_core.u_host.u_return_gate``
     - 32
     - 2.347
     - 2.893 to 2.906
     - 0.013
     - 0.546
   * - ``u_core.u_host.u_template_word_gate``
     - 28
     - 2.479
     - 2.961 to 2.963
     - 0.002
     - 0.482
   * - ``u_core.u_sequencer.u_averaged_gate``
     - 32
     - 2.347
     - 2.890 to 2.903
     - 0.013
     - 0.543
   * - ``u_core.u_sequencer.u_dropped_gate``
     - 32
     - 2.352
     - 2.893 to 2.923
     - 0.030
     - 0.540
   * - ``u_core.u_sequencer.u_held_off_gate``
     - 32
     - 2.342
     - 2.911 to 2.924
     - 0.013
     - 0.568
   * - ``u_core.u_sequencer.u_ignored_gate``
     - 32
     - 2.219
     - 2.898 to 2.926
     - 0.028
     - 0.679
   * - ``u_core.u_sequencer.u_record_gate``
     - 36
     - 2.416
     - 2.946 to 2.949
     - 0.003
     - 0.530
   * - ``u_core.u_sequencer.u_records_gate``
     - 16
     - 2.432
     - 2.912 to 2.916
     - 0.004
     - 0.480

.. gated-groups end

Core clock grades
-----------------

The chip is sold in two ``core_clk`` grades of the same die, 125 MHz (8.0 ns)
and 103 MHz (9.708 ns). Sign-off times the 125 MHz grade, and that timing
covers the 103 MHz grade, because at 9.708 ns every core path has 1.708 ns
more while hold and the paths at the pins do not depend on the period
(specification, Clocks, modes and resets). The ADC, host and readout timing,
the throughput and the readout time are the same in both grades. Three things
change with the grade: the pattern of capture FIFO bubbles, the time at which
the core leaves reset after ``rst_n`` rises, and the ``core_clk`` phase at
which a packet, a push and a record start meet. So the bench runs
``domain_resets`` and ``sustained`` with the 9.708 ns cases, and the other
runs with the 8.0 ns ones.

.. grades begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1 and release-3.1. Edit the script, not this part.

``release-3.1`` built the layout and judged it with ``core_clk`` at 8.0 ns (125 MHz). Its verdict is PASS. Setup slack is +0.462 ns at the slow corner in functional use, and the worst hold slack of both modes is +0.100 ns. The narrowest clock pulse keeps 2.924 ns of slack at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - bench run
     - core_clk period (ns)
     - result
   * - ``adaptation``
     - 8.0
     - pass
   * - ``domain_resets`` (seed 48)
     - 8.0
     - pass
   * - ``hold``
     - 8.0
     - pass
   * - ``malformed``
     - 8.0
     - pass
   * - ``push_error``
     - 8.0
     - pass
   * - ``readout_race``
     - 8.0
     - pass
   * - ``resets``
     - 8.0
     - pass
   * - ``tap_update``
     - 8.0
     - pass
   * - ``templates``
     - 8.0
     - pass
   * - ``test_mode``
     - 8.0
     - pass
   * - ``workload``
     - 8.0
     - pass
   * - ``sustained`` (seed 38)
     - 9.708
     - pass

.. grades end

Timing at the pins
------------------

The interface document (Ports, Readout) gives the board budgets: the ADC bus
and flags come 3.5 ns at most and 1.0 ns at least after the rising edge of
``adc_clk``, the command inputs 11 ns and 2 ns after the rising edge of
``host_clk``, ``host_ready`` and ``host_error`` are valid 12 ns after it, and
each edge of ``rd_clk`` is within 1.5 ns of the change of ``rd_data`` and
``rd_valid`` at the pins. The tables below are flat timing of sign-off's
layout and parasitics, in a session set up as sign-off's own for the
functional mode (derates, uncertainty and the board driver and load
included). Where sign-off lists a port, its slack is the same. The margins
are the worst setup and hold slacks of each group against these budgets. The
outputs' changes are counted from the ``host_clk`` edge at the board driver,
and the readout window gives the earliest and latest change of ``rd_data``
and ``rd_valid`` about each edge of ``rd_clk`` at its pin (negative before
the edge). None of these ports is timed against ``core_clk``, so the figures
hold for both grades.

.. timing-pins begin
.. Written by scripts/handoff_timing_table.py from make handoff_timing_check on release-3.1 and release-3.1. Edit the script, not this part.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - corner
     - inputs
     - setup margin (ns)
     - hold margin (ns)
   * - slow
     - ``adc_a``, ``adc_b``
     - 2.921 (``adc_a[6]``)
     - 1.969 (``adc_b[8]``)
   * - slow
     - ``adc_push``, ``adc_blank``, ``adc_mode``
     - 3.298 (``adc_mode``)
     - 2.087 (``adc_push``)
   * - slow
     - ``cmd_data``, ``cmd_frame``
     - 3.701 (``cmd_data[3]``)
     - 4.249 (``cmd_data[1]``)
   * - fast
     - ``adc_a``, ``adc_b``
     - 4.896 (``adc_a[6]``)
     - 1.358 (``adc_b[8]``)
   * - fast
     - ``adc_push``, ``adc_blank``, ``adc_mode``
     - 5.050 (``adc_blank``)
     - 1.409 (``adc_push``)
   * - fast
     - ``cmd_data``, ``cmd_frame``
     - 6.590 (``cmd_data[2]``)
     - 2.826 (``cmd_data[1]``)

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - corner
     - output
     - earliest change (ns)
     - latest change (ns)
   * - slow
     - ``host_ready``
     - 7.062
     - 8.264
   * - slow
     - ``host_error``
     - 6.730
     - 7.917
   * - fast
     - ``host_ready``
     - 2.829
     - 3.588
   * - fast
     - ``host_error``
     - 2.720
     - 3.472

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - corner
     - rd_clk edge
     - earliest change (ns)
     - latest change (ns)
   * - slow
     - rising
     - -0.829 (``rd_data[2]``)
     - +0.651 (``rd_data[7]``)
   * - slow
     - falling
     - -0.702 (``rd_data[2]``)
     - +0.953 (``rd_data[7]``)
   * - fast
     - rising
     - -0.619 (``rd_data[2]``)
     - +0.277 (``rd_data[7]``)
   * - fast
     - falling
     - -0.284 (``rd_data[2]``)
     - +0.664 (``rd_data[7]``)

.. timing-pins end

Test modes
----------

Scan test uses the functional pads. ``test_mode`` and ``scan_en`` are plain
inputs on the south edge and must be tied low on the board for functional use.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - ``test_mode``
     - ``scan_en``
     - mode
   * - 0
     - 0
     - functional use
   * - 1
     - 1
     - scan shift on ``core_clk`` at up to 25 MHz
   * - 1
     - 0
     - scan capture, every domain on ``core_clk``
   * - 0
     - 1
     - not used

With ``test_mode`` high, ``core_clk`` replaces ``adc_clk`` and ``host_clk`` at
the roots of their trees, so every register runs on the tester's ``core_clk``
and the other two clock pins reach no register. The domain resets follow
``rst_n`` directly, and the SRAMs are disabled, so that no test pattern reads
or writes them.

There are four scan chains of about equal length, chain ``i`` running from
``cmd_data[i]`` to ``rd_data[i]``. The table is written from the hand-off
netlist by ``scripts/scan_chains.py``, which follows each chain pin by pin. A
falling-edge flip-flop right behind a rising-edge one takes its bit in the
same clock period, so such a chain shifts one cycle fewer than it has
flip-flops. The shift constraints (``tarawa_abc_shift.sdc``) time every input
and every output against ``core_clk`` with 10 ns on either side of the
tester's edge. A tester need only strobe ``rd_data[3:0]``, but the other
readout pins settle within the same window and may be compared too
(interface, Test mode).

.. scan-chains begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1 and release-3.1. Edit the script, not this part.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 12 12 12 12

   * - chain
     - scan in
     - scan out
     - flip-flops
     - lockup latches
     - falling edge
     - shift cycles
   * - 0
     - ``cmd_data[0]`` (pin 41)
     - ``rd_data[0]`` (pin 48)
     - 1141
     - 0
     - 0
     - 1141
   * - 1
     - ``cmd_data[1]`` (pin 42)
     - ``rd_data[1]`` (pin 49)
     - 1141
     - 0
     - 0
     - 1141
   * - 2
     - ``cmd_data[2]`` (pin 43)
     - ``rd_data[2]`` (pin 51)
     - 1141
     - 0
     - 0
     - 1141
   * - 3
     - ``cmd_data[3]`` (pin 44)
     - ``rd_data[3]`` (pin 52)
     - 1141
     - 2
     - 9
     - 1140

The shift constraints clock ``core_clk`` at 40 ns, so the chains shift at up to 25 MHz.

.. scan-chains end

After a scan test the registers hold the last pattern and the SRAM contents,
templates included, are undefined. So the chip is reset with ``rst_n`` once
``test_mode`` is low again, and the host must then load every template that a
record will use, as after any reset (interface, Templates).

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff``
and reads each of them back in a fresh session. A step that fails, or a view
that is empty or cannot be read, fails the target. The tools that run each
step are listed in the tools document (Tools, Steps).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``tarawa_abc.gds``
     - merged layout with seal ring and fill, a copy of ``build/flow/final/tarawa_abc.gds``
   * - ``tarawa_abc.lef``
     - abstract of the die, with the bond pads as pins and every used layer blocked
   * - ``tarawa_abc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C, with the chip's on-chip variation in every arc
   * - ``tarawa_abc.v``
     - netlist of the final layout, with the supply pads and without fill, I/O fill, corner cells and bond pads
   * - ``tarawa_abc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``tarawa_abc_func.sdc``, ``tarawa_abc_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``tarawa_abc_pads.csv``
     - pad list and bonding table, with the centres of both the I/O cell and the bond pad
   * - ``tarawa_abc_bonding.txt``
     - bonding diagram

Each timing view is written in a session that holds only its own corner's
Liberty, because with several corners loaded every view would get the slow
corner's clock to output and would hide hold misses at the fast corner. The
views are written in the functional mode, from a copy of the functional
constraints without the ``set_driving_cell`` line. The board driver would
otherwise be counted into every arc, and each user of a view models their own
board. The view writer gives IOVDD the core voltage, so the make include sets
it to the I/O Liberty's value of the corner (3.0, 3.3 and 3.6 V).

The writer puts the constraints' 5% derates into the setup and hold checks of
the inputs but leaves them out of the delay arcs (clock to output, the
forwarded clock and the clock tree arcs). Without them the views were 259 to
627 ps kinder than flat timing at the outputs. So ``make handoff`` scales the
delay arcs afterwards by the derates of the constraints the view was written
from (``scripts/handoff_view_derate.py``): early arcs by 0.95 and late arcs
by 1.05. A view then carries the chip's variation in every arc, and a board
that times it needs no derate on the chip. Path exceptions given with
``-through`` or ``-to`` are left out of the views, which can make a view
tighter than the chip. The table below shows whether that happens at a
port. One such exception is the 8 ns ``set_max_delay`` from ``rst_n`` to the
reset synchronizers, which no timing view can carry, so the views give
``rst_n`` a setup check against each of the three clocks instead, and
``make handoff_timing_check`` names it as not compared, as it does the clock
inputs and the constant ``scan_en`` and ``test_mode``.

The parasitics are copied from the sign-off run in
``build/signoff/tarawa_abc_125/parasitics`` (``HANDOFF_SIGNOFF``) when that
run is newer than the final DEF. Otherwise the flow's own extraction is taken
for all three corners, and ``make handoff`` says so. Another folder can be
given as ``HANDOFF_PARASITICS``. Both the view step and the read-back fail on
a SPEF that leaves any driver annotated in part, which is what a SPEF of an
earlier layout does. The read-back also counts the drivers that have no
parasitics at all (``work/check.log`` in the hand-off folder). Among them are
the drivers of the port nets from the I/O cells to the bond pads, which abut
and have no wires of their own.

The read-back links the netlist with the kit's typical Liberty and LEF, then
reads both constraint files and every SPEF onto it. Each timing view must hold
a cell ``tarawa_abc`` with a pin for each of the 58 ports, and the abstract
must have the same 58 signal pins. The GDS copy is compared with its source
byte for byte and opened in KLayout (``scripts/handoff_gds.py``). Its only
top cell must be ``tarawa_abc``, its outline must be the die of the final DEF,
the seal ring (``EdgeSeal``) must run within 70 um of every die edge with its
boundary on the die, and every fill layer from Activ to TopMetal2 must hold
shapes. The check was seen to fail on the GDS of release 2.0's layout ``r6``
against this DEF (the 3,170 um outline and a seal ring 82 um inside the new
die edge), on the flow's GDS before fill and on a copy without the seal ring.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff_timing_check`` times each corner's view in a fresh timer
session with only that view and the kit's cells of its corner loaded. The
view is one instance on a board whose constraints are the interface
document's budgets (``scripts/handoff_budgets.py`` writes them and fails if
they differ from the functional constraints), with the board driver and load
and the clock uncertainties of the functional constraints. The board's wires
and driver take the constraints' net derates, as they do in flat timing. The
same ports are then timed flat on sign-off's layout, parasitics and
functional constraints, and the flat slacks are checked against every slack
that sign-off itself lists for an output port. A view that is more than
20 ps kinder than flat timing at any port, or a port that only one of the two
times, fails the target. A view that is more than 20 ps tighter is marked.
``rd_clk`` ends no check, because the timer takes the path to its pin as the
source of its generated clock, so there the arrival of each edge at the pin
is compared, early and late.
Every row is in ``build/handoff/check/timing.tsv``, and the table gives the
worst port of each group.

.. timing-views begin
.. Written by scripts/handoff_timing_table.py from make handoff_timing_check on release-3.1 and release-3.1. Edit the script, not this part.

.. list-table::
   :header-rows: 1
   :widths: 11 7 12 12 10 12 10 12 10 8

   * - ports
     - check
     - capture
     - slow view / flat (ns)
     - slow view - flat (ps)
     - typ view / flat (ns)
     - typ view - flat (ps)
     - fast view / flat (ns)
     - fast view - flat (ps)
     - result
   * - ADC bus
     - setup
     - adc_clk rise
     - 2.922 / 2.921
     - +0 to +1
     - 4.187 / 4.192
     - -6 to -5
     - 4.895 / 4.896
     - -1 to +0
     - within
   * - ADC bus
     - hold
     - adc_clk rise
     - 1.968 / 1.969
     - -1 to +0
     - 1.560 / 1.561
     - -1 to +0
     - 1.358 / 1.358
     - +0 to +0
     - within
   * - ADC flags
     - setup
     - adc_clk rise
     - 3.298 / 3.298
     - +0 to +1
     - 4.427 / 4.432
     - -6 to -5
     - 5.050 / 5.050
     - -1 to +0
     - within
   * - ADC flags
     - hold
     - adc_clk rise
     - 2.087 / 2.087
     - +0 to +0
     - 1.638 / 1.638
     - -1 to +0
     - 1.410 / 1.409
     - +0 to +0
     - within
   * - command
     - setup
     - host_clk rise
     - 3.701 / 3.701
     - -1 to +0
     - 5.589 / 5.595
     - -6 to -5
     - 6.590 / 6.590
     - -1 to +0
     - within
   * - command
     - hold
     - host_clk rise
     - 4.249 / 4.249
     - -1 to +0
     - 3.308 / 3.308
     - +0 to +0
     - 2.826 / 2.826
     - +0 to +0
     - within
   * - host_ready
     - setup
     - host_clk rise
     - 3.134 / 3.136
     - -3 to -3
     - 6.241 / 6.240
     - +0 to +0
     - 7.812 / 7.812
     - +0 to +0
     - within
   * - host_ready
     - hold
     - host_clk rise
     - 7.010 / 7.012
     - -2 to -2
     - 4.171 / 4.172
     - +0 to +0
     - 2.779 / 2.779
     - +0 to +0
     - within
   * - host_error
     - setup
     - host_clk rise
     - 3.480 / 3.483
     - -2 to -2
     - 6.439 / 6.439
     - +0 to +0
     - 7.928 / 7.928
     - +0 to +0
     - within
   * - host_error
     - hold
     - host_clk rise
     - 6.677 / 6.680
     - -3 to -3
     - 3.980 / 3.980
     - +0 to +0
     - 2.670 / 2.670
     - +0 to +0
     - within
   * - readout
     - setup
     - rd_clk rise
     - 0.794 / 0.799
     - -5 to -5
     - 1.045 / 1.045
     - +0 to +0
     - 1.172 / 1.173
     - +0 to +0
     - within
   * - readout
     - setup
     - rd_clk fall
     - 0.497 / 0.497
     - -1 to -1
     - 0.654 / 0.660
     - -6 to -6
     - 0.783 / 0.786
     - -3 to -3
     - within
   * - readout
     - hold
     - rd_clk rise
     - 0.616 / 0.621
     - -5 to -5
     - 0.732 / 0.730
     - +2 to +2
     - 0.831 / 0.831
     - +0 to +0
     - within
   * - readout
     - hold
     - rd_clk fall
     - 0.749 / 0.748
     - +0 to +0
     - 1.025 / 1.030
     - -5 to -5
     - 1.166 / 1.166
     - -1 to -1
     - within

Slacks are the worst of the group's ports, and the differences run over its ports. A view more than 20 ps kinder than flat timing at any port fails the check, and one more than that tighter is marked.

.. timing-views end

The check was seen to fail on the views as the writer leaves them (259 to
627 ps kinder at every output and corner on release 2.0, and 302 to 615 ps
on the 40 output checks of ``layout-p5``'s slow view), on the fast view
handed in as the slow one (stopped by the corner check, and past it 4.1 ns
kinder at ``host_ready``), and on a slow view whose late clock-to-output arcs
of ``rd_data[0]`` were made 3% shorter (203 ps kinder). The budgets fail when a
figure of the interface document differs from the functional constraints,
and the derate step fails on a view that is scaled already or whose early
and late arcs can't be told apart.

Equivalence of the netlist view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist view is the one that equivalence proved equal to the RTL.
``make handoff_equivalence`` (``tools/handoff.mk``) proves the hand-off netlist
itself, in functional use with ``scan_en`` and ``test_mode`` held at 0, as the
placed check does for the placed layout (Tools, Equivalence).
Only the 22 supply pads are taken off its copy, since they have no pins and
the reference has none. ``make integration_notes`` proves the netlist again
whenever it has changed, and fails unless that run passed on the netlist that
is handed off now. A single gate changed from ``sg13g2_nand2_1`` to
``sg13g2_nor2_1`` in a copy of the netlist failed the target in each of four
tries on release 2.0, two of them as a difference and two as a proof that
could not be found, and once on ``layout-p5``'s netlist as a difference at a
bin SRAM's data input, after 3 minutes.

.. equivalence begin
.. Written by scripts/handoff_notes.py from make handoff_equivalence on the hand-off netlist of release-3.1. Edit the script, not this part.

Netlist ``tarawa_abc.v``, sha256 ``c9918fe9bd6f5972``: equivalent to the RTL, with 3,410 compare points and 12 outputs compared, ``scan_en`` and ``test_mode`` held at 0, the SRAMs compared at their pins (3,152 pins) and the 17 antenna diodes left out as cells that only load a net.

.. equivalence end

Writing the note again
~~~~~~~~~~~~~~~~~~~~~~

The generated parts of this note, each marked as such, are written from the
final layout and its sign-off run by one call::

   make integration_notes HANDOFF_LAYOUT_RUN=<layout> HANDOFF_SIGNOFF_RUN=<sign-off>

The two names are the ones under which the runs are recorded (runs/), and
every generated part names them. Without them the parts name the folders.
``integration_notes`` writes and reads back the hand-off views, runs
``handoff_timing_check``, proves the netlist again if it has changed
(``handoff_equivalence``), writes the pad list and the clock figures
(``scripts/handoff_clock_note.tcl`` at the slow and fast corner in both
modes, ``scripts/clock_tree.tcl`` for the lanes), runs
``scripts/lane_placement.tcl``, ``scripts/current_density.py``,
``scripts/scan_chains.py`` and ``scripts/spare_check.tcl``, and pastes every
part between its marker lines (``scripts/handoff_notes.py``). It reads the
final DEF and database in ``build/flow`` (``FLOW_WORK``) and the sign-off run
in ``build/signoff/tarawa_abc_125`` (``HANDOFF_SIGNOFF``). A limit that the
clock script or the spare check finds missed does not stop the note. The
part names the miss, and the target fails once every part is written.

Spare cells
-----------

The core holds islands of spare cells for a change made in metal alone
(tarawa-abc specification, Spare cells). An island's gate inputs sit on its
own tie cells and its gate outputs are open, so a change cuts an input from
its tie net and joins it, and the output, to design nets. A spare flip-flop
keeps its clock and scan connections: ``D`` is rewired from the low tie, ``Q``
is taken from the next scan input only if the change needs it, and
``RESET_B`` may move from the high tie to a reset net.

Every spare flip-flop is clocked, so that a later change finds it on a clock
tree and a scan chain. Its clock pin is left open while the tree builder
runs, because spare sinks that come and go with the island set moved the
tree's depth and insertion (Clock tree depth and the spare islands, in
runs/). After the tree is built, each one is joined to an ungated net of its
own domain's tree whose latency matches the median register of that domain,
directly within 30 um or through a short chain of buffers, and the repair
and routing that follow treat it like any other register. The flip-flop's
clock below is the pad clock whose tree reaches it, and its chain is the
scan chain that holds it. Places are the lower-left corner of the island's
flip-flop in the die's coordinates.

A change that uses spares keeps the base layers and the clock tree of this
layout unchanged. Its sign-off compares them with this layout in a frozen
table that keeps ``base_layers`` and ``clock_tree`` and lists no used spare
under ``except``: a used spare keeps its cell and place, and its new
connections are netlist changes, which that table does not keep. Release 3.0
uses no spare, since ``push_error`` is in its RTL.

.. spares begin
.. Written by scripts/handoff_notes.py from make integration_notes on release-3.1 and release-3.1. Edit the script, not this part.

The layout holds 44 islands, 5,588 um2 in all.
Each island is one ``sg13g2_sdfrbpq_1`` (``_ff``), ``sg13g2_mux2_1`` (``_mux``), ``sg13g2_nand2_1`` (``_nand``), ``sg13g2_nor2_1`` (``_nor``), ``sg13g2_a21oi_1`` (``_aoi``), ``sg13g2_inv_2`` (``_inv``), ``sg13g2_tielo`` (``_lo``) and ``sg13g2_tiehi`` (``_hi``), abutted in one row from the flip-flop eastwards, and named ``spare_<island>_<kind>``. The farthest logic cell lies 358 um (Manhattan) from its nearest fully spare island, at (837, 932) um in the between macros.

The spare flip-flops join their domain's tree after it is built, and each must arrive inside the latency range of the registers that it may replace (slow corner, from the clock pad):

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 10 22 8

   * - domain
     - spare flip-flops
     - their latency (ns)
     - registers
     - registers' latency (ns)
     - outside
   * - ``core_clk``
     - 35
     - 2.747 to 2.946
     - 3686
     - 2.738 to 2.996
     - 0
   * - ``adc_clk``
     - 2
     - 1.683 to 1.684
     - 409
     - 1.628 to 1.713
     - 0
   * - ``host_clk``
     - 7
     - 2.432 to 2.509
     - 427
     - 2.119 to 2.587
     - 0

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 26 16 16

   * - island
     - x (um)
     - y (um)
     - orientation
     - region
     - flip-flop clock
     - scan chain
   * - ``chana0``
     - 1414.56
     - 1251.18
     - MX
     - averager channel A
     - ``core_clk``
     - 1
   * - ``chana1``
     - 2199.84
     - 1251.18
     - MX
     - averager channel A
     - ``core_clk``
     - 1
   * - ``chanb0``
     - 1414.56
     - 2215.08
     - R0
     - averager channel B
     - ``core_clk``
     - 2
   * - ``chanb1``
     - 2199.84
     - 2215.08
     - R0
     - averager channel B
     - ``core_clk``
     - 2
   * - ``col0``
     - 1807.20
     - 986.58
     - MX
     - column channel
     - ``core_clk``
     - 0
   * - ``col1``
     - 1807.20
     - 1519.56
     - R0
     - column channel
     - ``core_clk``
     - 1
   * - ``col2``
     - 1807.20
     - 2483.46
     - MX
     - column channel
     - ``core_clk``
     - 2
   * - ``col3``
     - 1807.20
     - 1946.70
     - MX
     - column channel
     - ``core_clk``
     - 2
   * - ``fill0``
     - 430.08
     - 430.92
     - R0
     - west strip
     - ``core_clk``
     - 0
   * - ``fill1``
     - 2352.96
     - 430.92
     - R0
     - south strip
     - ``host_clk``
     - 3
   * - ``fill2``
     - 1353.12
     - 430.92
     - R0
     - south strip
     - ``host_clk``
     - 3
   * - ``fill3``
     - 2756.16
     - 1368.36
     - R0
     - east strip
     - ``core_clk``
     - 1
   * - ``fill4``
     - 2756.16
     - 2366.28
     - R0
     - east strip
     - ``core_clk``
     - 2
   * - ``fill5``
     - 430.08
     - 1409.94
     - MX
     - west strip
     - ``core_clk``
     - 1
   * - ``fill6``
     - 430.08
     - 2407.86
     - MX
     - west strip
     - ``core_clk``
     - 2
   * - ``fill7``
     - 2756.16
     - 430.92
     - R0
     - east strip
     - ``host_clk``
     - 3
   * - ``fill8``
     - 1833.12
     - 430.92
     - R0
     - south strip
     - ``core_clk``
     - 0
   * - ``fill9``
     - 873.12
     - 430.92
     - R0
     - south strip
     - ``core_clk``
     - 0
   * - ``fill10``
     - 430.08
     - 994.14
     - MX
     - west strip
     - ``core_clk``
     - 0
   * - ``fill11``
     - 430.08
     - 1992.06
     - MX
     - west strip
     - ``core_clk``
     - 2
   * - ``fill12``
     - 2756.16
     - 994.14
     - MX
     - east strip
     - ``core_clk``
     - 0
   * - ``fill13``
     - 2756.16
     - 1992.06
     - MX
     - east strip
     - ``core_clk``
     - 2
   * - ``fill14``
     - 1014.72
     - 2525.04
     - R0
     - between macros
     - ``core_clk``
     - 2
   * - ``fill15``
     - 1031.52
     - 1220.94
     - MX
     - between macros
     - ``core_clk``
     - 1
   * - ``gap0``
     - 783.36
     - 1731.24
     - R0
     - between macros
     - ``adc_clk``
     - 3
   * - ``grid0``
     - 622.08
     - 759.78
     - MX
     - south strip
     - ``core_clk``
     - 0
   * - ``grid1``
     - 1014.72
     - 763.56
     - R0
     - south strip
     - ``host_clk``
     - 3
   * - ``grid2``
     - 1603.20
     - 744.66
     - MX
     - south strip
     - ``host_clk``
     - 3
   * - ``grid3``
     - 2103.36
     - 744.66
     - MX
     - south strip
     - ``host_clk``
     - 3
   * - ``grid4``
     - 2603.52
     - 744.66
     - MX
     - east strip
     - ``host_clk``
     - 3
   * - ``grid5``
     - 1853.28
     - 1243.62
     - MX
     - between macros
     - ``core_clk``
     - 1
   * - ``grid6``
     - 2353.44
     - 1243.62
     - MX
     - averager channel A
     - ``core_clk``
     - 1
   * - ``grid7``
     - 603.36
     - 1746.36
     - R0
     - between macros
     - ``adc_clk``
     - 3
   * - ``grid8``
     - 1014.72
     - 1837.08
     - R0
     - between macros
     - ``core_clk``
     - 2
   * - ``grid9``
     - 2603.52
     - 1746.36
     - R0
     - east strip
     - ``core_clk``
     - 2
   * - ``grid10``
     - 1853.28
     - 2245.32
     - R0
     - between macros
     - ``core_clk``
     - 2
   * - ``grid11``
     - 2353.44
     - 2245.32
     - R0
     - averager channel B
     - ``core_clk``
     - 2
   * - ``grid12``
     - 603.84
     - 2763.18
     - MX
     - north strip
     - ``core_clk``
     - 3
   * - ``grid13``
     - 1103.04
     - 2763.18
     - MX
     - north strip
     - ``core_clk``
     - 3
   * - ``grid14``
     - 1603.20
     - 2744.28
     - R0
     - north strip
     - ``core_clk``
     - 3
   * - ``grid15``
     - 2102.88
     - 2763.18
     - MX
     - north strip
     - ``core_clk``
     - 3
   * - ``grid16``
     - 2603.52
     - 2744.28
     - R0
     - east strip
     - ``core_clk``
     - 3
   * - ``moutha0``
     - 783.36
     - 1251.18
     - MX
     - template mouth A
     - ``core_clk``
     - 1
   * - ``mouthb0``
     - 783.36
     - 2215.08
     - R0
     - template mouth B
     - ``core_clk``
     - 2

.. spares end

Earlier releases
----------------

Every release is a commit of this repository, and each commit's README
describes its own releases. The table gives, for each release before 3.0,
the layout and the runs that judged it, and the fresh-clone run that rebuilt
it from its commit. Each has a record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 9 11 26 18 24 12

   * - release
     - commit
     - sign-off levels
     - layout
     - sign-off, own scripts, hand-off
     - release run
   * - 1.0
     - ``86089f8``
     - ``tarawa_abc``
     - ``layout-n4``
     - ``signoff-n4``, ``scripts-n4``, ``handoff-n4``
     - ``release-1.0``
   * - 1.1
     - ``16b518b``
     - ``tarawa_abc``, then ``tarawa_abc_hold``
     - ``eco-dev3``
     - ``signoff-hold1``, ``scripts-hold1``, ``handoff-hold1``
     - ``release-1.1``
   * - 2.0
     - ``4c68201``
     - ``tarawa_abc``
     - ``layout-s6``
     - ``signoff-s6``, ``scripts-s6``, ``handoff-s6``
     - ``release-2.0``
   * - 2.1
     - ``53ceacd``
     - ``tarawa_abc``, then ``tarawa_abc_push_error``
     - ``eco-p1``
     - ``signoff-pe``, ``scripts-pe``, ``handoff-pe``
     - ``release-2.1``

To build a release, clone the repository, check out its commit, point
``build/`` at an empty folder (it may be a link), and run::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

At release 1.0's commit this builds and signs off release 1.0. At release
1.1's commit it builds release 1.0's layout, signs it off, then builds the
ECO on it and signs off release 1.1 (level ``tarawa_abc_hold``). At release
2.0's commit it builds and signs off release 2.0 alone. At release 2.1's
commit it builds release 2.0's layout from the RTL and signs it off (level
``tarawa_abc``), then builds the ECO on it and signs off release 2.1 (level
``tarawa_abc_push_error``), each with its own scripts and hand-off checks.
There, ``make push_error_signoff`` runs the second half alone on a built
release 2.0 layout.

``signoff lock`` on a clone of release 2.1's commit, beside today's locked
files (run ``lock-2.1``), reports::

   fail files: 1 of 5 locked files are missing or changed: signoff/tarawa_abc_125.limits.toml
   LOCK FAIL

The release holds every file that was locked when it was made, and the same
bench. Only the 125 MHz limits, locked after it, are missing. A release
before 3.0 is therefore checked against its own locked files, and its
``--release`` run, from a clone without a locked folder beside it, reports
the lock as not applicable, as ``release-2.1`` did.
