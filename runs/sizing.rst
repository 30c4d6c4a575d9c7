Tap count and cell count at first synthesis
============================================

The tap count ``TAPS`` of the canceller and LMS update sets most of the size of
the core, and the requirements accept 1 to 3. To see which value comes nearest
the planned 30,000 cells, we synthesized the full chip three times, with
``TAPS`` set to 1, 2 and 3 in a scratch copy of ``rtl/``. The committed RTL
keeps its default of 2. Each run used the project's synthesis script and the
functional constraints at the slow corner, and the counts are read from the
cell report of synthesis. The 80 pads and 12 SRAMs are left out of every count
below.

.. list-table::
   :header-rows: 1

   * - TAPS
     - standard cells
     - logic cells
     - flip-flops
     - buffers
     - cell area (mm2)
     - clock estimate of synthesis
   * - 1
     - 23,615
     - 22,403
     - 3,330
     - 1,204
     - 0.356
     - met by 0.29 ns
   * - 2
     - 36,901
     - 35,180
     - 3,858
     - 1,713
     - 0.505
     - met by 0.30 ns
   * - 3
     - 50,222
     - 47,997
     - 4,354
     - 2,217
     - 0.652
     - met by 0.38 ns

Logic cells are the standard cells less buffers and tie cells, which is the
figure that sign-off holds the netlist to. The 38 clock gates and the
inverters count as logic.

``TAPS = 2`` comes nearest 30,000, with 35,180 logic cells and 0.50 mm2 of
cells, against the 0.55 mm2 that the floorplan derives the core from. One tap
fewer gives 22,403 logic cells. Counted with the buffers of synthesis, the two
values lie about equally far from 30,000 (23,615 and 36,901), so the count
alone does not decide between them. The area does, and so does the
interface document, which fixes ``TAPS`` at 2. Each tap adds about 12,800 logic
cells and 500 flip-flops, because every one of the four lanes gets another
18 x 16 product in C1 and another product with its weight row in C4.

These are counts before scan, clock tree synthesis and repair. Scan swaps
flip-flops without adding cells, apart from lockup latches, while the tree and
the repair buffers come on top. The clock estimate is the layout estimate of
synthesis itself. Timing after placement is in the record of the first
placement.
