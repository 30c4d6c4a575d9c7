tarawa-abc integration
======================

tarawa-abc is a square die of 3,170 um with 80 pads, 20 on each edge, and is
packaged in an 80-pin QFN. Each pad is bonded to the package pin that faces
it, so the pad order of the specification (tarawa-abc specification, Pads) is
also the pin order of the package.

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
VSS on the west and north, four of each on the south). They feed a core ring
of 12 um wide TopMetal1 and TopMetal2 lines in the 50 um between the pads and
the core. From the ring the grid runs as TopMetal2 horizontal and TopMetal1
vertical straps (4 um every 60 um), Metal5 straps parallel to the rows, and
the Metal1 rails of the cells. Metal5 straps over each SRAM cross its Metal4
supply pins. The east edge has no core supply pad, because its I/O supply
pads are needed beside the readout outputs (specification, Pads), so that side
of the grid is fed through the ring from the other three edges. IOVDD and
IOVSS are not taken into the core. They run round the ring inside the I/O
cells and fillers.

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

The three input clocks are asynchronous to each other. The SRAM clock pins are
tapped earlier than the registers by the macros' internal clock delay at the
slow corner (1.03 ns for the bin SRAMs and 0.91 ns for the template SRAMs), so
their skew below counts that delay.

The table gives insertion and skew for each domain and macro group at the
slow corner. Insertion is the late arrival at the clock pin from the clock
pad, without the constraints' derates, and the specification (Clock trees)
limits it to 3.5 ns, with 0.6 ns of skew. The figures come from
``make check_clock_tree`` on the freeze layout (commit ``fe9a431``), with the
parasitics that the full sign-off of that layout extracted for the slow
corner (run ``signoff-freeze`` in runs/). They are measured, not estimated,
and hold for that layout only.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 14

   * - group
     - clock pins
     - insertion (ns)
     - skew (ns)
   * - ``core_clk`` registers
     - 3,024
     - 2.829 to 3.083
     - 0.254
   * - ``adc_clk`` registers
     - 409
     - 1.533 to 1.859
     - 0.325
   * - ``host_clk`` registers
     - 427
     - 1.974 to 2.513
     - 0.539
   * - bin SRAMs (8, ports A and B)
     - 16
     - 2.034 to 2.057
     - 0.023
   * - template SRAMs (4)
     - 4
     - 2.124 to 2.188
     - 0.064
   * - ``core_clk`` registers and SRAMs
     - 3,044
     - 2.034 to 3.083
     - 0.268

Counted with its internal delay, a bin SRAM takes its clock at 3.07 to
3.09 ns and a template SRAM at 3.03 to 3.10 ns, around the latest ``core_clk``
register (3.083 ns). So the last row's skew of 0.268 ns runs from the
earliest clock pin, a lockup latch of scan chain 3, to the latest template
SRAM. The latest ``host_clk`` pins are those of the falling-edge readout
registers, which are placed at their pads (``high_valid`` at 2.513 ns).

At the typical and fast corners only the mean arrival of each clock was
measured, by the same sign-off run (``signoff-freeze``). Port skew is sign-off's figure for the
registers at the input pads, the arrival of the latest of them less the mean.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock (func)
     - slow 1.08 V 125 C (ns)
     - typical 1.2 V 25 C (ns)
     - fast 1.32 V -40 C (ns)
   * - ``core_clk`` mean arrival
     - 2.961
     - 1.926
     - 1.322
   * - ``adc_clk`` mean arrival
     - 1.807
     - 1.145
     - 0.762
   * - ``adc_clk`` port skew
     - 0.013
     - 0.021
     - 0.034
   * - ``host_clk`` mean arrival
     - 2.054
     - 1.339
     - 0.915
   * - ``host_clk`` port skew
     - 0.028
     - 0.030
     - 0.033

The worst clock pin slew is 96 ps at the typical corner, against the 150 ps
that sign-off allows.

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
and the other two clock pins reach no register. The domain resets follow ``rst_n``
directly, and the SRAMs are disabled, so that no test pattern reads or writes
them. Their contents, templates included, are lost and must be loaded again
afterwards.

There are four scan chains of about equal length, chain ``i`` running from
``cmd_data[i]`` to ``rd_data[i]``. The tester strobes only ``rd_data[3:0]``
and masks ``rd_data[7:4]`` and ``rd_valid``. The shift constraints time the
tester's inputs and outputs against ``core_clk`` with 10 ns on either side at
a 40 ns period (``tarawa_abc_shift.sdc``).

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff``
and reads each of them back in a fresh session of the router. A step that
fails, or a view that is empty or cannot be read, fails the target. The tools
that run each step are listed in ``tools/README.rst``. The whole target takes
about 15 seconds once the layout and its sign-off run are done.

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
     - timing views at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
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
corner's clock to output. The views are written in the functional mode, from
a copy of ``func.sdc`` without the ``set_driving_cell`` line. The board driver
would otherwise be counted into every arc, and each user of a view models
their own board. Path exceptions given with ``-through`` or ``-to`` are
left out of the views, so the views can be tighter than the chip. The view
writer gives IOVDD the core voltage, so the make include sets it to the I/O
Liberty's value of the corner (3.0, 3.3 and 3.6 V).

The parasitics are copied from the sign-off run in
``build/signoff/tarawa_abc/parasitics`` when that run is newer than the final
DEF. Otherwise the flow's own extraction is taken for all three corners, and
``make handoff`` says so. Another folder can be given as
``HANDOFF_PARASITICS``. Both the view step and the read-back fail on a SPEF
that leaves any driver annotated in part, which is what a SPEF of an earlier
layout does. With sign-off's parasitics of the final layout, 363 drivers have
none. 104 of them are on the 58 nets from the ports through the I/O cells to
the bond pads, which abut and have no wires of their own. The other 259 drive
nothing (the 256 unused read outputs of the bin SRAMs' B ports and three clock
leaf buffers), and only these are left with the flow's own extraction.

The read-back links the netlist with the kit's typical Liberty and LEF, then
reads both constraint files and every SPEF onto it. Each timing view must hold
a cell ``tarawa_abc`` with a pin for each of the 58 ports, and the abstract
must have the same 58 signal pins. The GDS copy is compared with its source
byte for byte and opened in KLayout, which must find the top cell
``tarawa_abc``.
