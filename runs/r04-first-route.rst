r04: clock tree, routing and the grid's via arrays
==================================================

The placed design of r03 went through the clock tree, routing, the GDS
merge and the hand-off views (``make gds handoff``). The runs below were
made one after another on the same netlist; R7 is the committed flow.

The overflow of r03 came from the power grid, not from placement. The
connection from the Metal1 rails to the sparse Metal5 stripes put one via
array along the whole length of each rail under a stripe. Its enclosures
covered Metal2, Metal3 and Metal4 across the core's width, so no vertical
track crossed those rows. The stripes lie at y = 166, 268, 367, 465 and
563 um in the lane channel and at 661 and 759 um in the spine, and the
overflow list matched them one for one. That is why fences, wider halos and
a lower density had not moved it. Split cuts every 7.2 um cost about one
vertical track in fifteen, and each stripe now sits on its own rail. The
first routed run then had 6,254 Via4 minimum-cut markers, since the
technology LEF asks for two cuts on metal 1.4 um or wider, so the Metal5
stripes over the channels went from 2.2 to 1.2 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router DRC
     - Area (um2), utilization
   * - R1
     - global-route adjustments 0.65, 0.5, 0.15
     - 1, stopped
     - 1.183 (global route)
     - -0.432 (before repair)
     -
     - 1,681,548, 54.0%
   * - R2
     - adjustments 0.55, 0.45, 0.15
     - 0
     - 0.818 (not extracted)
     - 0.097
     - 6,254 (Via4 minimum cut)
     - 1,682,967, 54.1%
   * - R3
     - Metal5 channel stripes 1.2 um
     - 0
     - 0.872 (not extracted)
     - 0.098
     - 0
     - 1,684,386, 54.1%
   * - R4
     - final timing on the read-back extraction
     - 0
     - 0.844
     - 0.068
     - 0
     - same
   * - R5
     - the platform's LEF and Liberty
     - 2, stopped
     - 1.091
     - 0.100
     -
     - 1,685,322, 54.1%
   * - R6
     - more congestion iterations in global routing
     - 0
     - 0.798
     - 0.069
     - 0
     - 1,687,537, 54.2%
   * - R7
     - SRAM Liberty capacitance limit read in pF, port buffers
     - 0
     - 0.862
     - 0.081
     - 0
     - 1,688,288, 54.2%

Area counts cells and macros. The flow reads the platform's views because
sign-off loads the DEF against the platform's technology LEF, whose via
rule for TopVia1 is named differently from the kit's newer one (the DEF
would not load, ODB-0421). The SRAMs' Liberty gives a capacitance limit
in farads in a library that counts in picofarads, so the flow read it as
zero until it took a converted copy; sign-off had flagged five channel
store ``A_DOUT`` pins at up to 105 fF against 64 fF.

Clock tree of R7, from the extracted timing:

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Insertion, slow
     - Insertion, fast
     - Tree
   * - ``core_clk``
     - 6,342
     - 1.685 to 1.844 ns
     - 0.663 to 0.717 ns
     - 1,097 buffers, 11 levels, root in the spine's south segment
   * - ``hclk``
     - 282
     - 0.618 to 0.632 ns
     - 0.239 to 0.245 ns
     - 44 buffers, 3 levels

The SRAM clock pins arrive 0.26 to 0.41 ns ahead of the register mean (the
tree builder ignores latencies on pins, so each SRAM's leaf buffer is moved
up the tree by script). The SRAM read path has 1.16 ns of slack, against
the 0.95 ns budget of the specification's section "Memories", and hold
into the SRAM inputs has 0.057 ns at sign-off.

The sign-off command's layout and timing groups on R7 (``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical``) passed
every item: no router marker, open or short, no antenna net, setup
+0.891 ns in ``func`` at the slow corner, hold +0.057 ns at the fast
corner, recovery and removal met in both modes, clock latency 1.760 ns,
skew 0.133 ns, port skew 0.061 ns, clock slew 61 ps, 51,392 cells,
54.24% utilization. The project's own figures on the final DEF: 447 hold
cells, 4,790 um2 or 0.57% of cell area.

Open: the slow and fast SPEF are one extraction, because the platform's
extraction rules hold one model; the corners differ by their Liberty only.
The ``hclk`` root lies east of the spine, not in its north segment.
