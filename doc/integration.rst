tarawa-abc integration
======================

tarawa-abc is a square die of 3,170 um with 80 pads, 20 on each edge, and is
packaged in an 80-pin QFN. Each pad is bonded to the package pin that faces
it, so the pad order of the specification (tarawa-abc specification, Pads) is
also the pin order of the package.

This note describes release 2.1 (commit ``53ceacd``), the current release,
and its figures come from that release's runs. Release 3.0, the 125 MHz
core grade, keeps the pad order and sides on a die of 3,210 um, and its note
will be written with its own hand-off views.

Die and core
------------

The outline follows from the macro and cell area, as derived in the
specification (Floorplan). All coordinates here are in um from the lower left
(south-west) corner of the die, seen from the top.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - size or place
   * - die
     - 3,170 x 3,170 um, from (0, 0) to (3170, 3170)
   * - core
     - 2,430 x 2,430 um, from (370, 370) to (2800, 2800)
   * - pad ring depth
     - 320 um (seal ring offset 70, bond pad 70, I/O cell 180)
   * - core ring space
     - 50 um between the I/O cells and the core
   * - corner cells
     - ``sg13g2_Corner``, 180 x 180 um, one in each corner of the ring
   * - pad slots
     - 20 an edge between the corner cells, at a pitch of 126.5 um rounded to the whole um
   * - I/O cells
     - 80 x 180 um, centred in their slots
   * - bond pads
     - ``bondpad_70x70``, on the outer edge of each I/O cell, centre 105 um from the die edge

The seal ring sits at the die edge, and metal fill covers the die inside it.
The pads fill 1,600 um of the 2,530 um between the corner cells. The gaps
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
cell of every pad against the specification's pad list. The centre given is
that of the bond pad. The I/O cell lies behind it on the same line, towards
the core. To write them again after a layout change, run
``make pad_list_document``.

.. pad-list begin
.. Written by scripts/pad_list.py from build/flow/final/tarawa_abc.def. Edit the script, not this part.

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
     - 2787.0
   * - 2
     - west
     - ``adc_a[15]``
     - sg13g2_IOPadIn
     - 105.0
     - 2660.0
   * - 3
     - west
     - ``adc_a[14]``
     - sg13g2_IOPadIn
     - 105.0
     - 2534.0
   * - 4
     - west
     - ``adc_a[13]``
     - sg13g2_IOPadIn
     - 105.0
     - 2407.0
   * - 5
     - west
     - ``adc_a[12]``
     - sg13g2_IOPadIn
     - 105.0
     - 2281.0
   * - 6
     - west
     - ``VDD``
     - sg13g2_IOPadVdd
     - 105.0
     - 2154.0
   * - 7
     - west
     - ``adc_a[11]``
     - sg13g2_IOPadIn
     - 105.0
     - 2028.0
   * - 8
     - west
     - ``adc_a[10]``
     - sg13g2_IOPadIn
     - 105.0
     - 1901.0
   * - 9
     - west
     - ``adc_a[9]``
     - sg13g2_IOPadIn
     - 105.0
     - 1775.0
   * - 10
     - west
     - ``adc_a[8]``
     - sg13g2_IOPadIn
     - 105.0
     - 1648.0
   * - 11
     - west
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 105.0
     - 1522.0
   * - 12
     - west
     - ``adc_a[7]``
     - sg13g2_IOPadIn
     - 105.0
     - 1395.0
   * - 13
     - west
     - ``adc_a[6]``
     - sg13g2_IOPadIn
     - 105.0
     - 1269.0
   * - 14
     - west
     - ``adc_a[5]``
     - sg13g2_IOPadIn
     - 105.0
     - 1142.0
   * - 15
     - west
     - ``adc_a[4]``
     - sg13g2_IOPadIn
     - 105.0
     - 1016.0
   * - 16
     - west
     - ``VSS``
     - sg13g2_IOPadVss
     - 105.0
     - 889.0
   * - 17
     - west
     - ``adc_a[3]``
     - sg13g2_IOPadIn
     - 105.0
     - 763.0
   * - 18
     - west
     - ``adc_a[2]``
     - sg13g2_IOPadIn
     - 105.0
     - 636.0
   * - 19
     - west
     - ``adc_a[1]``
     - sg13g2_IOPadIn
     - 105.0
     - 510.0
   * - 20
     - west
     - ``adc_a[0]``
     - sg13g2_IOPadIn
     - 105.0
     - 383.0
   * - 21
     - south
     - ``core_clk``
     - sg13g2_IOPadIn
     - 383.0
     - 105.0
   * - 22
     - south
     - ``adc_push``
     - sg13g2_IOPadIn
     - 510.0
     - 105.0
   * - 23
     - south
     - ``adc_blank``
     - sg13g2_IOPadIn
     - 636.0
     - 105.0
   * - 24
     - south
     - ``adc_mode``
     - sg13g2_IOPadIn
     - 763.0
     - 105.0
   * - 25
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 889.0
     - 105.0
   * - 26
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 1016.0
     - 105.0
   * - 27
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 1142.0
     - 105.0
   * - 28
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 1269.0
     - 105.0
   * - 29
     - south
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 1395.0
     - 105.0
   * - 30
     - south
     - ``rst_n``
     - sg13g2_IOPadIn
     - 1522.0
     - 105.0
   * - 31
     - south
     - ``scan_en``
     - sg13g2_IOPadIn
     - 1648.0
     - 105.0
   * - 32
     - south
     - ``test_mode``
     - sg13g2_IOPadIn
     - 1775.0
     - 105.0
   * - 33
     - south
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 1901.0
     - 105.0
   * - 34
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 2028.0
     - 105.0
   * - 35
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 2154.0
     - 105.0
   * - 36
     - south
     - ``VDD``
     - sg13g2_IOPadVdd
     - 2281.0
     - 105.0
   * - 37
     - south
     - ``VSS``
     - sg13g2_IOPadVss
     - 2407.0
     - 105.0
   * - 38
     - south
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 2534.0
     - 105.0
   * - 39
     - south
     - ``host_ready``
     - sg13g2_IOPadOut30mA
     - 2660.0
     - 105.0
   * - 40
     - south
     - ``host_error``
     - sg13g2_IOPadOut30mA
     - 2787.0
     - 105.0
   * - 41
     - east
     - ``cmd_data[0]``
     - sg13g2_IOPadIn
     - 3065.0
     - 383.0
   * - 42
     - east
     - ``cmd_data[1]``
     - sg13g2_IOPadIn
     - 3065.0
     - 510.0
   * - 43
     - east
     - ``cmd_data[2]``
     - sg13g2_IOPadIn
     - 3065.0
     - 636.0
   * - 44
     - east
     - ``cmd_data[3]``
     - sg13g2_IOPadIn
     - 3065.0
     - 763.0
   * - 45
     - east
     - ``cmd_frame``
     - sg13g2_IOPadIn
     - 3065.0
     - 889.0
   * - 46
     - east
     - ``host_clk``
     - sg13g2_IOPadIn
     - 3065.0
     - 1016.0
   * - 47
     - east
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 3065.0
     - 1142.0
   * - 48
     - east
     - ``rd_data[0]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 1269.0
   * - 49
     - east
     - ``rd_data[1]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 1395.0
   * - 50
     - east
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 3065.0
     - 1522.0
   * - 51
     - east
     - ``rd_data[2]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 1648.0
   * - 52
     - east
     - ``rd_data[3]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 1775.0
   * - 53
     - east
     - ``rd_valid``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 1901.0
   * - 54
     - east
     - ``rd_clk``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 2028.0
   * - 55
     - east
     - ``rd_data[4]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 2154.0
   * - 56
     - east
     - ``rd_data[5]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 2281.0
   * - 57
     - east
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 3065.0
     - 2407.0
   * - 58
     - east
     - ``rd_data[6]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 2534.0
   * - 59
     - east
     - ``rd_data[7]``
     - sg13g2_IOPadOut30mA
     - 3065.0
     - 2660.0
   * - 60
     - east
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 3065.0
     - 2787.0
   * - 61
     - north
     - ``VSS``
     - sg13g2_IOPadVss
     - 2787.0
     - 3065.0
   * - 62
     - north
     - ``adc_b[0]``
     - sg13g2_IOPadIn
     - 2660.0
     - 3065.0
   * - 63
     - north
     - ``adc_b[1]``
     - sg13g2_IOPadIn
     - 2534.0
     - 3065.0
   * - 64
     - north
     - ``adc_b[2]``
     - sg13g2_IOPadIn
     - 2407.0
     - 3065.0
   * - 65
     - north
     - ``adc_b[3]``
     - sg13g2_IOPadIn
     - 2281.0
     - 3065.0
   * - 66
     - north
     - ``IOVSS``
     - sg13g2_IOPadIOVss
     - 2154.0
     - 3065.0
   * - 67
     - north
     - ``adc_b[4]``
     - sg13g2_IOPadIn
     - 2028.0
     - 3065.0
   * - 68
     - north
     - ``adc_b[5]``
     - sg13g2_IOPadIn
     - 1901.0
     - 3065.0
   * - 69
     - north
     - ``adc_b[6]``
     - sg13g2_IOPadIn
     - 1775.0
     - 3065.0
   * - 70
     - north
     - ``adc_b[7]``
     - sg13g2_IOPadIn
     - 1648.0
     - 3065.0
   * - 71
     - north
     - ``IOVDD``
     - sg13g2_IOPadIOVdd
     - 1522.0
     - 3065.0
   * - 72
     - north
     - ``adc_b[8]``
     - sg13g2_IOPadIn
     - 1395.0
     - 3065.0
   * - 73
     - north
     - ``adc_b[9]``
     - sg13g2_IOPadIn
     - 1269.0
     - 3065.0
   * - 74
     - north
     - ``adc_b[10]``
     - sg13g2_IOPadIn
     - 1142.0
     - 3065.0
   * - 75
     - north
     - ``adc_b[11]``
     - sg13g2_IOPadIn
     - 1016.0
     - 3065.0
   * - 76
     - north
     - ``VDD``
     - sg13g2_IOPadVdd
     - 889.0
     - 3065.0
   * - 77
     - north
     - ``adc_b[12]``
     - sg13g2_IOPadIn
     - 763.0
     - 3065.0
   * - 78
     - north
     - ``adc_b[13]``
     - sg13g2_IOPadIn
     - 636.0
     - 3065.0
   * - 79
     - north
     - ``adc_b[14]``
     - sg13g2_IOPadIn
     - 510.0
     - 3065.0
   * - 80
     - north
     - ``adc_b[15]``
     - sg13g2_IOPadIn
     - 383.0
     - 3065.0

.. code-block:: text

   tarawa_abc, die 3170 x 3170 um, top view, not to scale, * marks pin 1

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
TopMetal1 strap from its vss rail to the VSS ring (runs/, pad straps). From
the ring the grid runs as TopMetal2
horizontal and TopMetal1 vertical straps (4 um every 60 um), Metal5 straps
parallel to the rows, and the Metal1 rails of the cells. Metal5 straps over
each SRAM cross its Metal4 supply pins. The east edge has no core supply pad,
because its I/O supply pads are needed beside the readout outputs
(specification, Pads), so that side of the grid is fed through the ring from
the other three edges. IOVDD and IOVSS are not taken into the core.

The power, currents and drops below are sign-off's, for the sustained
workload of the bench at the typical corner. Sign-off reports power by
instance. We count the pad cells on the I/O rail and every other instance on
the core rail, which is also how its static analysis loads VDD and VSS. That
analysis feeds each net at its bond pads, so the current of a VDD or VSS pad
is the current that crosses the edge of its bond pad, and the pads of a net
add up to the rail's current. IOVDD and IOVSS have no analysis of their own,
so each of their pads is given an even share of the I/O rail. The current
density is the worst that ``scripts/current_density.py`` finds on the grid,
the ring and the pad connections, against the DC limits of the technology
LEF.

.. supplies begin
.. Written by scripts/handoff_notes.py from make integration_notes on build/handoff-r6 and build/signoff-r6. Edit the script, not this part.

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
     - 18.95
     - 6.72
     - 0.138
     - 25.81
     - 21.51
   * - I/O
     - 3.3
     - 4.20
     - 9.21
     - 0.000
     - 13.42
     - 4.07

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
     - 5.09
     - 24%
   * - 11
     - west
     - ``IOVDD``
     - 0.81 (even share)
     - 20%
   * - 16
     - west
     - ``VSS``
     - 6.20
     - 29%
   * - 25
     - south
     - ``VDD``
     - 3.00
     - 14%
   * - 26
     - south
     - ``VSS``
     - 2.15
     - 10%
   * - 27
     - south
     - ``VDD``
     - 2.27
     - 11%
   * - 28
     - south
     - ``VSS``
     - 1.94
     - 9%
   * - 29
     - south
     - ``IOVDD``
     - 0.81 (even share)
     - 20%
   * - 33
     - south
     - ``IOVSS``
     - 0.81 (even share)
     - 20%
   * - 34
     - south
     - ``VDD``
     - 2.27
     - 11%
   * - 35
     - south
     - ``VSS``
     - 2.28
     - 11%
   * - 36
     - south
     - ``VDD``
     - 2.70
     - 13%
   * - 37
     - south
     - ``VSS``
     - 2.39
     - 11%
   * - 38
     - south
     - ``IOVSS``
     - 0.81 (even share)
     - 20%
   * - 47
     - east
     - ``IOVSS``
     - 0.81 (even share)
     - 20%
   * - 50
     - east
     - ``IOVDD``
     - 0.81 (even share)
     - 20%
   * - 57
     - east
     - ``IOVSS``
     - 0.81 (even share)
     - 20%
   * - 60
     - east
     - ``IOVDD``
     - 0.81 (even share)
     - 20%
   * - 61
     - north
     - ``VSS``
     - 6.44
     - 30%
   * - 66
     - north
     - ``IOVSS``
     - 0.81 (even share)
     - 20%
   * - 71
     - north
     - ``IOVDD``
     - 0.81 (even share)
     - 20%
   * - 76
     - north
     - ``VDD``
     - 6.07
     - 28%

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 22

   * - net
     - worst static drop (mV)
     - of the supply
     - average drop (mV)
   * - ``VDD``
     - 1.61
     - 0.13%
     - 0.71
   * - ``VSS``
     - 1.71
     - 0.14%
     - 0.81

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - layer
     - ``VDD`` worst of the limit
     - ``VSS`` worst of the limit
   * - Metal1
     - 10.9% (0.048 mA over 0.44 um)
     - 12.8% (0.056 mA over 0.44 um)
   * - Via1
     - 1.0% (0.038 mA over 10 cuts)
     - 1.5% (0.061 mA over 10 cuts)
   * - Metal2
     - 0.7% (0.004 mA over 0.29 um)
     - 0.9% (0.005 mA over 0.29 um)
   * - Via2
     - 1.0% (0.038 mA over 10 cuts)
     - 1.5% (0.061 mA over 10 cuts)
   * - Metal3
     - 0.2% (0.001 mA over 0.2 um)
     - 0.3% (0.001 mA over 0.2 um)
   * - Via3
     - 1.0% (0.038 mA over 10 cuts)
     - 1.5% (0.061 mA over 10 cuts)
   * - Metal4
     - 0.5% (0.045 mA over 4.42 um)
     - 1.1% (0.095 mA over 4.42 um)
   * - Via4
     - 1.0% (0.038 mA over 10 cuts)
     - 1.5% (0.061 mA over 10 cuts)
   * - Metal5
     - 1.6% (0.039 mA over 1.2 um)
     - 1.6% (0.039 mA over 1.2 um)
   * - TopVia1
     - 0.7% (0.038 mA over 4 cuts)
     - 1.1% (0.061 mA over 4 cuts)
   * - TopMetal1
     - 0.9% (2.171 mA over 16.5 um)
     - 1.3% (2.682 mA over 13.33 um)
   * - TopVia2
     - 0.5% (0.293 mA over 6 cuts)
     - 0.4% (1.352 mA over 36 cuts)
   * - TopMetal2
     - 0.8% (2.476 mA over 20 um)
     - 0.6% (1.352 mA over 13.33 um)

The worst is 12.8% of the technology LEF's limit, on Metal1 of ``VSS``.

.. supplies end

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
     - 9.708 ns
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
not timed with slower edges (run ``clock-edges``).

The flow's final report lists these three pad pins as slew violations
against 0.22 ns. That figure is the constraints' clock-path slew target for
the clock trees (``set_max_transition -clock_path``), which the flow's timer
applies to the whole propagated clock network, bond pad and pad cell
included; sign-off's timer applies a clock-path limit only to ideal clocks,
so it judges neither the pads nor the trees by it. The trees are held to it
by the project's clock-pin slew check (worst 0.162 ns, ``scripts-s6``). The
pads' board side is held only by the pad's 3.5 ns limit above.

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
another through lockup latches, and sign-off's hold in shift mode is met
(+0.100 ns at the fast corner, run ``signoff-s6``). Only the ``rd_clk``
pin is given there, because the tester strobes the scan outputs against
``core_clk``.

.. clock-note begin
.. Written by scripts/handoff_notes.py from make integration_notes on build/handoff-r6 and build/signoff-r6. Edit the script, not this part.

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
     - 3058
     - 2.856 to 3.438
     - 0.582
     - 1.202 to 1.436
     - 0.234
   * - ``adc_clk`` registers
     - 412
     - 1.655 to 1.878
     - 0.223
     - 0.708 to 0.812
     - 0.104
   * - ``host_clk`` registers
     - 434
     - 2.151 to 2.730
     - 0.579
     - 0.906 to 1.156
     - 0.250
   * - bin SRAMs (8, ports A and B)
     - 16
     - 2.036 to 2.308
     - 0.272
     - 0.897 to 0.992
     - 0.095
   * - template SRAMs (4)
     - 4
     - 2.234 to 2.236
     - 0.002
     - 0.982
     - 0.000
   * - ``core_clk`` registers and SRAMs
     - 3078
     - 2.036 to 3.438
     - 0.582
     - 0.897 to 1.436
     - 0.234
   * - ``rd_clk`` rising, against ``rd_data`` and ``rd_valid``
     - 10
     - 5.683
     - 0.042
     - 2.470
     - 0.027
   * - ``rd_clk`` falling, against ``rd_data`` and ``rd_valid``
     - 10
     - 6.155
     - 0.253
     - 2.400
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
     - 3058
     - 2.856 to 3.438
     - 0.582
     - 1.202 to 1.436
     - 0.234
   * - ``adc_clk`` registers
     - 412
     - 2.095 to 2.318
     - 0.223
     - 0.881 to 0.985
     - 0.104
   * - ``host_clk`` registers
     - 434
     - 3.301 to 3.918
     - 0.617
     - 1.380 to 1.651
     - 0.271
   * - bin SRAMs (8, ports A and B)
     - 16
     - 2.036 to 2.308
     - 0.272
     - 0.897 to 0.992
     - 0.095
   * - template SRAMs (4)
     - 4
     - 2.234 to 2.236
     - 0.002
     - 0.982
     - 0.000
   * - ``core_clk`` registers and SRAMs
     - 3078
     - 2.036 to 3.438
     - 0.582
     - 0.897 to 1.436
     - 0.234
   * - every register and SRAM
     - 3924
     - 2.036 to 3.918
     - 1.823
     - 0.881 to 1.651
     - 0.770
   * - ``rd_clk`` rising, pin only
     - 1
     - 6.833
     - 
     - 2.944
     - 
   * - ``rd_clk`` falling, pin only
     - 1
     - 7.343
     - 
     - 2.895
     - 

.. clock-note end

The worst clock pin slew is 105 ps at the typical corner, against the 150 ps
that sign-off allows (run ``signoff-s6``).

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
the edge).

.. timing-pins begin
.. Written by scripts/handoff_timing_table.py from make handoff_timing_check on build/handoff-r6 and build/signoff-r6. Edit the script, not this part.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - corner
     - inputs
     - setup margin (ns)
     - hold margin (ns)
   * - slow
     - ``adc_a``, ``adc_b``
     - 2.974 (``adc_b[2]``)
     - 1.865 (``adc_a[0]``)
   * - slow
     - ``adc_push``, ``adc_blank``, ``adc_mode``
     - 3.276 (``adc_mode``)
     - 2.208 (``adc_blank``)
   * - slow
     - ``cmd_data``, ``cmd_frame``
     - 4.261 (``cmd_data[3]``)
     - 4.104 (``cmd_data[0]``)
   * - fast
     - ``adc_a``, ``adc_b``
     - 4.928 (``adc_b[7]``)
     - 1.317 (``adc_a[0]``)
   * - fast
     - ``adc_push``, ``adc_blank``, ``adc_mode``
     - 5.073 (``adc_mode``)
     - 1.412 (``adc_blank``)
   * - fast
     - ``cmd_data``, ``cmd_frame``
     - 6.712 (``cmd_data[3]``)
     - 2.816 (``cmd_data[0]``)

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - corner
     - output
     - earliest change (ns)
     - latest change (ns)
   * - slow
     - ``host_ready``
     - 6.227
     - 7.346
   * - slow
     - ``host_error``
     - 6.254
     - 7.403
   * - fast
     - ``host_ready``
     - 2.443
     - 3.166
   * - fast
     - ``host_error``
     - 2.452
     - 3.184

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - corner
     - rd_clk edge
     - earliest change (ns)
     - latest change (ns)
   * - slow
     - rising
     - -0.852 (``rd_data[2]``)
     - +0.653 (``rd_data[7]``)
   * - slow
     - falling
     - -0.723 (``rd_data[2]``)
     - +0.954 (``rd_data[7]``)
   * - fast
     - rising
     - -0.632 (``rd_data[2]``)
     - +0.277 (``rd_data[7]``)
   * - fast
     - falling
     - -0.296 (``rd_data[2]``)
     - +0.663 (``rd_data[7]``)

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
.. Written by scripts/handoff_notes.py from make integration_notes on build/handoff-r6 and build/signoff-r6. Edit the script, not this part.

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
     - 975
     - 0
     - 0
     - 975
   * - 1
     - ``cmd_data[1]`` (pin 42)
     - ``rd_data[1]`` (pin 49)
     - 976
     - 0
     - 0
     - 976
   * - 2
     - ``cmd_data[2]`` (pin 43)
     - ``rd_data[2]`` (pin 51)
     - 975
     - 0
     - 0
     - 975
   * - 3
     - ``cmd_data[3]`` (pin 44)
     - ``rd_data[3]`` (pin 52)
     - 976
     - 2
     - 9
     - 975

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
port.

The parasitics are copied from the sign-off run in
``build/signoff/tarawa_abc/parasitics`` when that run is newer than the final
DEF. Otherwise the flow's own extraction is taken for all three corners, and
``make handoff`` says so. Another folder can be given as
``HANDOFF_PARASITICS``. Both the view step and the read-back fail on a SPEF
that leaves any driver annotated in part, which is what a SPEF of an earlier
layout does. With sign-off's parasitics of the release layout, 360 drivers
have none and none is annotated in part (``work/check.log`` in the hand-off
folder). Among them are the drivers of the port nets from the I/O cells to
the bond pads, which abut and have no wires of their own.

The read-back links the netlist with the kit's typical Liberty and LEF, then
reads both constraint files and every SPEF onto it. Each timing view must hold
a cell ``tarawa_abc`` with a pin for each of the 58 ports, and the abstract
must have the same 58 signal pins. The GDS copy is compared with its source
byte for byte and opened in KLayout, which must find the top cell
``tarawa_abc``.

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
Every row is in ``build/handoff/check/timing.tsv``, and the table gives the
worst port of each group.

.. timing-views begin
.. Written by scripts/handoff_timing_table.py from make handoff_timing_check on build/handoff-r6 and build/signoff-r6. Edit the script, not this part.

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
     - 2.974 / 2.974
     - -1 to +1
     - 4.240 / 4.246
     - -6 to -5
     - 4.928 / 4.928
     - -1 to +0
     - within
   * - ADC bus
     - hold
     - adc_clk rise
     - 1.865 / 1.865
     - -1 to +0
     - 1.500 / 1.500
     - +0 to +1
     - 1.317 / 1.317
     - +0 to +0
     - within
   * - ADC flags
     - setup
     - adc_clk rise
     - 3.277 / 3.276
     - -1 to +0
     - 4.432 / 4.438
     - -6 to -5
     - 5.073 / 5.073
     - +0 to +0
     - within
   * - ADC flags
     - hold
     - adc_clk rise
     - 2.207 / 2.208
     - -1 to +0
     - 1.692 / 1.691
     - +0 to +1
     - 1.413 / 1.412
     - +0 to +1
     - within
   * - command
     - setup
     - host_clk rise
     - 4.260 / 4.261
     - -1 to +0
     - 5.836 / 5.842
     - -6 to -6
     - 6.712 / 6.712
     - +0 to +0
     - within
   * - command
     - hold
     - host_clk rise
     - 4.105 / 4.104
     - +0 to +1
     - 3.249 / 3.249
     - +0 to +0
     - 2.816 / 2.816
     - +0 to +0
     - within
   * - host_ready
     - setup
     - host_clk rise
     - 4.051 / 4.054
     - -3 to -3
     - 6.833 / 6.833
     - +0 to +0
     - 8.233 / 8.234
     - +0 to +0
     - within
   * - host_ready
     - hold
     - host_clk rise
     - 6.173 / 6.177
     - -4 to -4
     - 3.622 / 3.622
     - +0 to +0
     - 2.393 / 2.393
     - +0 to +0
     - within
   * - host_error
     - setup
     - host_clk rise
     - 3.994 / 3.997
     - -3 to -3
     - 6.801 / 6.801
     - +0 to +0
     - 8.216 / 8.216
     - +0 to +0
     - within
   * - host_error
     - hold
     - host_clk rise
     - 6.200 / 6.204
     - -3 to -3
     - 3.637 / 3.637
     - -1 to -1
     - 2.402 / 2.402
     - +0 to +0
     - within
   * - readout
     - setup
     - rd_clk rise
     - 0.792 / 0.797
     - -5 to -5
     - 1.044 / 1.044
     - +0 to +0
     - 1.173 / 1.173
     - +0 to +0
     - within
   * - readout
     - setup
     - rd_clk fall
     - 0.495 / 0.496
     - -1 to +0
     - 0.654 / 0.660
     - -6 to -6
     - 0.784 / 0.787
     - -3 to -3
     - within
   * - readout
     - hold
     - rd_clk rise
     - 0.593 / 0.598
     - -5 to -5
     - 0.714 / 0.712
     - +1 to +2
     - 0.818 / 0.818
     - +0 to +0
     - within
   * - readout
     - hold
     - rd_clk fall
     - 0.728 / 0.727
     - +0 to +0
     - 1.008 / 1.014
     - -6 to -5
     - 1.153 / 1.153
     - -1 to -1
     - within

Slacks are the worst of the group's ports, and the differences run over its ports. A view more than 20 ps kinder than flat timing at any port fails the check, and one more than that tighter is marked.

.. timing-views end

The check was seen to fail on the views as the writer leaves them (259 to
627 ps kinder at every output and corner), on the fast view handed in as the
slow one (stopped by the corner check, and past it 4.1 ns kinder at
``host_ready``), and on a slow view whose late clock-to-output arcs of
``rd_data[0]`` were made 3% shorter (203 ps kinder). The budgets fail when a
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
the reference has none. ``make integration_notes`` fails unless that run
passed on the netlist that is handed off now. A single gate changed from
``sg13g2_nand2_1`` to ``sg13g2_nor2_1`` in a copy of the netlist failed the
target in each of four tries, two of them as a difference and two as a
proof that could not be found.

.. equivalence begin
.. Written by scripts/handoff_notes.py from make handoff_equivalence in build/equivalence/handoff. Edit the script, not this part.

Netlist ``tarawa_abc.v``, sha256 ``5ccd02e7f5991541``: equivalent to the RTL, with 3,278 compare points and 12 outputs compared, ``scan_en`` and ``test_mode`` held at 0, the SRAMs compared at their pins (3,152 pins) and the 7 antenna diodes left out as cells that only load a net.

.. equivalence end

Writing the note again
~~~~~~~~~~~~~~~~~~~~~~

The generated parts of this note, each marked as such, are written from the
final layout and its sign-off run by::

   make handoff handoff_equivalence integration_notes

``integration_notes`` runs ``handoff_timing_check`` and the pad list, writes
the clock figures (``scripts/handoff_clock_note.tcl``, at the slow and fast
corner in both modes), runs ``scripts/current_density.py``,
``scripts/scan_chains.py`` and ``scripts/spare_check.tcl``, and pastes every
part between its marker lines
(``scripts/handoff_notes.py``). It reads the final DEF in
``build/flow/final``, the hand-off views and the sign-off run in
``build/signoff/tarawa_abc``. ``make push_error_integration_notes`` then
writes the spare table again from release 2.1's layout, with the used island
marked, and the generated part of the last section, from release 2.1's
hand-off notes (``build/handoff-push-error``), its mask comparison
(``build/checks-push-error``) and its ECO report.

Spare cells
-----------

The core holds islands of spare cells for a change made in metal alone
(tarawa-abc specification, Spare cells). An island's gate inputs sit on its
own tie cells and its gate outputs are open, so a change cuts an input from
its tie net and joins it, and the output, to design nets. A spare flip-flop
keeps its clock and scan connections: ``D`` is rewired from the low tie, ``Q``
is taken from the next scan input only if the change needs it, and
``RESET_B`` may move from the high tie to a reset net. The flip-flop's clock
below is the pad clock whose tree reaches it, and its chain is the scan chain
that holds it. Places are the lower-left corner of the island's flip-flop in
the die's coordinates. A change that uses spares keeps the base layers and
the clock tree of this layout unchanged. Its sign-off compares them with this
layout in a frozen table that keeps ``base_layers`` and ``clock_tree`` and
lists no used spare under ``except``: a used spare keeps its cell and place,
and its new connections are netlist changes, which that table does not
keep.

.. spares begin
.. Written by scripts/handoff_notes.py from make push_error_integration_notes on build/handoff-push-error and build/checks-push-error. Edit the script, not this part.

The layout holds 42 islands, of which 1 holds cells that a change uses (column used) and 41 are fully spare, 5,207 um2 in all.
Each island is one ``sg13g2_sdfrbpq_1`` (``_ff``), ``sg13g2_mux2_1`` (``_mux``), ``sg13g2_nand2_1`` (``_nand``), ``sg13g2_nor2_1`` (``_nor``), ``sg13g2_a21oi_1`` (``_aoi``), ``sg13g2_inv_2`` (``_inv``), ``sg13g2_tielo`` (``_lo``) and ``sg13g2_tiehi`` (``_hi``), abutted in one row from the flip-flop eastwards, and named ``spare_<island>_<kind>``. The farthest logic cell lies 388 um (Manhattan) from its nearest fully spare island, at (372, 2349) um in the west strip.

.. list-table::
   :header-rows: 1
   :widths: 11 9 9 10 22 13 10 16

   * - island
     - x (um)
     - y (um)
     - orientation
     - region
     - flip-flop clock
     - scan chain
     - used
   * - ``chana0``
     - 1364.64
     - 1202.04
     - R0
     - averager channel A
     - ``core_clk``
     - 1
     - ff, mux, aoi, inv
   * - ``chana1``
     - 2149.92
     - 1202.04
     - R0
     - averager channel A
     - ``core_clk``
     - 1
     - 
   * - ``chanb0``
     - 1364.64
     - 2165.94
     - MX
     - averager channel B
     - ``core_clk``
     - 2
     - 
   * - ``chanb1``
     - 2149.92
     - 2165.94
     - MX
     - averager channel B
     - ``core_clk``
     - 2
     - 
   * - ``col0``
     - 1757.28
     - 937.44
     - R0
     - column channel
     - ``host_clk``
     - 3
     - 
   * - ``col1``
     - 1757.28
     - 1470.42
     - MX
     - column channel
     - ``core_clk``
     - 1
     - 
   * - ``col2``
     - 1757.28
     - 2434.32
     - R0
     - column channel
     - ``core_clk``
     - 2
     - 
   * - ``col3``
     - 1757.28
     - 1897.56
     - R0
     - column channel
     - ``core_clk``
     - 2
     - 
   * - ``fill0``
     - 2706.24
     - 430.92
     - R0
     - east strip
     - ``host_clk``
     - 3
     - 
   * - ``fill1``
     - 430.08
     - 1035.72
     - R0
     - west strip
     - ``core_clk``
     - 0
     - 
   * - ``fill2``
     - 733.44
     - 430.92
     - R0
     - south strip
     - ``core_clk``
     - 0
     - 
   * - ``fill3``
     - 1733.28
     - 430.92
     - R0
     - south strip
     - ``core_clk``
     - 0
     - 
   * - ``fill4``
     - 430.08
     - 2033.64
     - R0
     - west strip
     - ``adc_clk``
     - 3
     - 
   * - ``fill5``
     - 2213.28
     - 430.92
     - R0
     - south strip
     - ``core_clk``
     - 0
     - 
   * - ``fill6``
     - 1213.44
     - 430.92
     - R0
     - south strip
     - ``core_clk``
     - 0
     - 
   * - ``fill7``
     - 2706.24
     - 2491.02
     - MX
     - east strip
     - ``core_clk``
     - 2
     - 
   * - ``fill8``
     - 693.12
     - 827.82
     - MX
     - between macros
     - ``core_clk``
     - 0
     - 
   * - ``fill9``
     - 733.44
     - 2732.94
     - MX
     - north strip
     - ``adc_clk``
     - 3
     - 
   * - ``fill10``
     - 2706.24
     - 786.24
     - R0
     - east strip
     - ``host_clk``
     - 3
     - 
   * - ``fill11``
     - 1213.44
     - 2732.94
     - MX
     - north strip
     - ``core_clk``
     - 3
     - 
   * - ``gap0``
     - 733.44
     - 1682.10
     - MX
     - between macros
     - ``core_clk``
     - 1
     - 
   * - ``grid0``
     - 478.08
     - 619.92
     - R0
     - west strip
     - ``core_clk``
     - 0
     - 
   * - ``grid1``
     - 978.24
     - 619.92
     - R0
     - south strip
     - ``core_clk``
     - 0
     - 
   * - ``grid2``
     - 1478.40
     - 619.92
     - R0
     - south strip
     - ``host_clk``
     - 3
     - 
   * - ``grid3``
     - 1978.08
     - 619.92
     - R0
     - south strip
     - ``core_clk``
     - 0
     - 
   * - ``grid4``
     - 2478.24
     - 619.92
     - R0
     - south strip
     - ``host_clk``
     - 3
     - 
   * - ``grid5``
     - 1228.32
     - 1171.80
     - R0
     - averager channel A
     - ``core_clk``
     - 0
     - 
   * - ``grid6``
     - 1728.48
     - 1118.88
     - R0
     - column channel
     - ``host_clk``
     - 3
     - 
   * - ``grid7``
     - 2228.16
     - 1171.80
     - R0
     - averager channel A
     - ``core_clk``
     - 0
     - 
   * - ``grid8``
     - 2706.24
     - 1118.88
     - R0
     - east strip
     - ``host_clk``
     - 3
     - 
   * - ``grid9``
     - 478.08
     - 1621.62
     - MX
     - west strip
     - ``core_clk``
     - 1
     - 
   * - ``grid10``
     - 964.80
     - 1621.62
     - MX
     - between macros
     - ``core_clk``
     - 1
     - 
   * - ``grid11``
     - 2549.76
     - 1621.62
     - MX
     - east strip
     - ``core_clk``
     - 1
     - 
   * - ``grid12``
     - 1728.48
     - 2120.58
     - MX
     - between macros
     - ``core_clk``
     - 2
     - 
   * - ``grid13``
     - 2706.24
     - 2120.58
     - MX
     - east strip
     - ``core_clk``
     - 2
     - 
   * - ``grid14``
     - 478.08
     - 2619.54
     - MX
     - west strip
     - ``adc_clk``
     - 3
     - 
   * - ``grid15``
     - 964.80
     - 2619.54
     - MX
     - between macros
     - ``core_clk``
     - 2
     - 
   * - ``grid16``
     - 1478.40
     - 2668.68
     - R0
     - north strip
     - ``core_clk``
     - 2
     - 
   * - ``grid17``
     - 1978.08
     - 2668.68
     - R0
     - north strip
     - ``core_clk``
     - 2
     - 
   * - ``grid18``
     - 2478.24
     - 2668.68
     - R0
     - north strip
     - ``core_clk``
     - 2
     - 
   * - ``moutha0``
     - 733.44
     - 1202.04
     - R0
     - template mouth A
     - ``core_clk``
     - 1
     - 
   * - ``mouthb0``
     - 733.44
     - 2165.94
     - MX
     - template mouth B
     - ``core_clk``
     - 2
     - 

.. spares end

Release 2.1: push error
-----------------------

Release 2.1 is release 2.0 with one setting more, made in metal alone on
release 2.0's base layers. Bit 1 of the HOLD payload is ``push_error``
(tarawa-abc interface, Settings). With it set, a push that arrives inside a
record, and is ignored, raises ``host_error`` at once, as a dropped packet
does. It resets to 0, so a host that sends bit 1 as 0 sees release 2.0.
Nothing else at the pins changes, and the hand-off views of release 2.1
keep release 2.0's pins, pad ring and clock trees.

The change uses one spare island. Its flip-flop holds the setting and keeps
its clock and scan connections. Its ``mux2`` loads the setting from the
command FIFO's read data bit 1 when ``cfg_hold_taps`` loads, and its
``a21oi`` and ``inv_2`` add the term ``ignored_event & push_error`` to the
error flag's next state. The flip-flop's ``RESET_B`` moves from the island's
high tie to a branch of the core reset. The used island is marked in the
spare table above, and the islands left are held to release 2.0's rules.

.. push-error begin
.. Written by scripts/handoff_notes.py from make push_error_integration_notes on build/handoff-push-error and build/checks-push-error. Edit the script, not this part.

Release 2.1 changes 12 of the 58 layers of release 2.0's GDS: Metal2.drawing, Metal2.filler, Via1.drawing, Via2.drawing, Metal3.drawing, Metal3.filler, Via3.drawing, Metal4.drawing, Metal4.filler, Via4.drawing, Metal5.drawing, Metal5.filler. Every other layer, Metal1 and the front-end layers among them, is identical (``scripts/mask_compare.py``). The change adds, removes, resizes and moves no cell (0, 0, 0 and 0), and reroutes 10 nets and adds 3.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - cell
     - pin
     - net
   * - ``spare_chana0_ff``
     - Q
     - ``scan_q_1_211``
   * - ``spare_chana0_ff``
     - CLK
     - ``clknet_leaf_308__00650_``
   * - ``spare_chana0_ff``
     - RESET_B
     - ``net7309``
   * - ``spare_chana0_ff``
     - SCD
     - ``u_core.gen_lane[0].u_averager.bin_value[15]``
   * - ``spare_chana0_ff``
     - D
     - ``push_error_next``
   * - ``spare_chana0_ff``
     - SCE
     - ``net10044``
   * - ``spare_chana0_mux``
     - A0
     - ``scan_q_1_211``
   * - ``spare_chana0_mux``
     - A1
     - ``net10210``
   * - ``spare_chana0_mux``
     - S
     - ``_33566_``
   * - ``spare_chana0_mux``
     - X
     - ``push_error_next``
   * - ``spare_chana0_aoi``
     - A1
     - ``net6273``
   * - ``spare_chana0_aoi``
     - A2
     - ``scan_q_1_211``
   * - ``spare_chana0_aoi``
     - Y
     - ``push_error_flag_n``
   * - ``spare_chana0_aoi``
     - B1
     - ``_33572_``
   * - ``spare_chana0_inv``
     - Y
     - ``push_error_flag_next``
   * - ``spare_chana0_inv``
     - A
     - ``push_error_flag_n``

.. push-error end
