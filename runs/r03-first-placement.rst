r03: first placement on the designed floorplan
==============================================

The two-lane netlist of r02 (43,565 cells with the seven-cycle lane) went
through the floorplan and global placement (``make place``), with scan
flops swapped in, five chains stitched by location and the grid built. The
placed design was timed at the slow corner with ideal clocks, wires
estimated from placement, scan flops, 5% derates and 0.25 ns of
uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 2,271.52 x 1,434.82 um, 2,231.52 x 1,394.82 um (1.600:1)
   * - utilization at the floorplan
     - 51.95% (773,348 um2 of cells with scan flops, 843,693 um2 of macros)
   * - lane channel, estimate channel
     - 385.56 um at 45.2%, 435.24 um at 33.9%
   * - spine
     - 662.56 um wide
   * - worst bin (40 um)
     - 62.8%, limit 70%
   * - chains
     - 1,585, 1,586, 1,585, 1,586 (``core_clk``), 282 (``hclk``)
   * - setup, ``core_clk``
     - +0.231 ns worst, TNS 0
   * - trial global route
     - 13.7% of tracks used, 16,366 overflow (Metal2 7,341, Metal4 9,024)

The worst setup path is a lane's squaring stage (``in_snr`` to
``product_square_q``, 7.47 ns of arrival against 7.70 ns required), so the
seven-cycle lane holds at placement. The recovery paths of the core reset
tree have 2.66 ns to spare.

The trial global route overflows on the vertical layers only. Its worst
cells lie in the lane channel under the inner end of the west macro column
(about x = 670 to 780 um, y = 360 um), where the vertical capacity reads
zero, and at the inner corners of the middle row, where nets between the
lane channel and the estimate channel turn into the spine. The earlier
four-lane trial had 22,895 overflow at the same places; fences, wider halos
and a lower placement density did not move it. This stays open for the
routing stage: detailed routing starts only with no overflow.

Not run: clock tree, routing, hold repair, parasitic extraction. Hold at
the fast corner is not judged before the tree.
