r02: first synthesis and the lane count
=======================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints, every register kept (``make synth``). The first
count, with four lanes, came to 76,978 cells and 9,939 registers,
1,130,118 um2 of cells, against the plan's 31,000 cells.

.. list-table:: First count, four lanes
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - each lane
     - 8,352
     - 968
   * - estimate unit
     - 30,593
     - 3,287
   * - input writer
     - 4,154
     - 552
   * - accumulator
     - 3,899
     - 838
   * - control
     - 2,391
     - 606
   * - output stage
     - 1,180
     - 319
   * - store wrappers
     - 1,324
     - 465

The estimate unit ran its CORDIC and divider at one group a cycle, and the
lanes carried wide values through every stage. Two changes followed. The
sequencer now spaces group ends at least two cycles apart, so that the
estimate unit folds its per-group steps by two and shares one CORDIC core
between vectoring and rotation (30,593 to 18,216 cells). The lanes, the
writer and the accumulator carry only what later stages need (a lane
8,352 to 7,392 cells). Results did not change by a bit.

.. list-table:: Count after the changes (``make lane-counts``)
   :header-rows: 1

   * - Unit
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - lanes together
     - 14,678
     - 22,085
     - 29,568
   * - estimate unit
     - 18,162
     - 18,623
     - 18,216
   * - rest
     - 9,779
     - 10,226
     - 10,616
   * - total
     - 42,619
     - 50,934
     - 58,400

By the specification's rule the lane count is the one whose total comes
nearest 31,000 cells, so it is 2. The first count points the same way:
taking one or two lanes out of its 76,978 cells leaves about 68,600 and
60,300. No count comes near 31,000: the
estimate unit alone is about four times the plan's 4,500 cells, and each
lane is about 1.3 times the plan's 5,500. The shortfall against the planned
size stays open in the README.

With two lanes a row takes two cycles, so a full window's iteration takes
2,048 cycles and the limits become one window per 9,096 cycles and a
latency of 8,592 cycles (``16384/LANES + 904`` and ``16384/LANES + 400``).
