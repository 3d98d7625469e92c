Prase-CHE integration
=====================

Prase-CHE is a hard block of 2,282.08 x 1,427.26 um, and the chip carries
four copies of it, one tracker per gateway carrier. All four are the same
layout with the same views. The chip sees a copy through its abstract, its
timing models and its TopMetal1 supply pins, and places it whole. The ports
and registers are described in the interface document, and the inside of
the block in the specification.

Outline and layers
------------------

The die is 2,282.08 x 1,427.26 um (3.257 mm2), with its origin at the
south-west corner. The core, 2,242.08 x 1,387.26 um, lies 20 um inside the
die on all sides, so no cell of the block stands within 20 um of its edge.
The outline was fixed at RTL freeze (specification, section "Floorplan").

.. list-table::
   :header-rows: 1

   * - Layer
     - In the block
     - Left to the chip over the block
   * - Metal1
     - cell pins and supply rails
     - nothing
   * - Metal2 to Metal5
     - signal routing and signal pins, Metal5 supply stripes
     - nothing
   * - TopMetal1
     - supply stripes, which are the block's ``VDD`` and ``VSS`` pins
     - nothing
   * - TopMetal2
     - not used
     - the whole outline, for the chip's supply straps and for signals
       between them

The obstructions in the abstract follow the shapes of the block rather
than cover the outline, so a router would find gaps in them. The chip
should block Metal1 to TopMetal1 over the whole outline except at the pin
shapes, which keeps its wires out of the block and out of its extraction.
Signals that the chip routes over the block on TopMetal2 are not in the
SPEF either, and no via of the chip lands on the block other than the
TopVia2 arrays of the supply grid (section "Power").

Pins
----

The 338 signal pins stand on the die edge. They were placed at the floorplan
and have not moved since. Each is a 0.2 x 0.72 um shape reaching 0.72 um
into the block, on Metal3 along the west and east edges and on Metal2 along
the north and south edges. Pin centres lie on the tracks of the block
(Metal3 at y = 0.26 + 0.42k um, Metal2 at x = 0.32 + 0.48k um, from the
origin) and at least two tracks apart. The west and east pins stay within
the mouth of the lane channel (y = 231.34 to 573.12 um), and the north and
south pins over the spine (x = 824.48 to 1,457.60 um).

The table is taken from the routed DEF of the base stepping. A span runs
from the first pin centre of the group to the last, in um from the origin,
as y on the west and east edges and as x on the north and south edges. The
bits of a bus are not in order along the edge, and groups interleave.
``ahb_htrans[0]`` drives nothing in the block (the slave tells a transfer
by HTRANS[1] alone) and stands apart at the west end of the north pins.

.. list-table:: Signal pins, 112 west, 123 east, 89 north, 14 south
   :header-rows: 1

   * - Edge
     - Ports
     - Dir
     - Count
     - Layer
     - Span (um)
   * - west
     - ``in_data[95:0]``
     - in
     - 96
     - Metal3
     - 373.22 to 541.22
   * - west
     - ``in_pilot[3:0]``
     - in
     - 4
     - Metal3
     - 477.38 to 503.42
   * - west
     - ``in_valid``
     - in
     - 1
     - Metal3
     - 558.86
   * - west
     - ``in_ready``
     - out
     - 1
     - Metal3
     - 563.90
   * - west
     - ``in_tag[7:0]``
     - in
     - 8
     - Metal3
     - 564.74 to 571.46
   * - west
     - ``in_last``
     - in
     - 1
     - Metal3
     - 570.62
   * - west
     - ``in_first``
     - in
     - 1
     - Metal3
     - 572.30
   * - east
     - ``out_llr[63:0]``
     - out
     - 64
     - Metal3
     - 439.58 to 531.98
   * - east
     - ``out_valid``
     - out
     - 1
     - Metal3
     - 449.66
   * - east
     - ``out_last``
     - out
     - 1
     - Metal3
     - 517.70
   * - east
     - ``out_tag[7:0]``
     - out
     - 8
     - Metal3
     - 518.54 to 528.62
   * - east
     - ``out_first``
     - out
     - 1
     - Metal3
     - 521.90
   * - east
     - ``out_snr[15:0]``
     - out
     - 16
     - Metal3
     - 532.82 to 551.30
   * - east
     - ``out_rate[15:0]``
     - out
     - 16
     - Metal3
     - 536.18 to 563.90
   * - east
     - ``out_offset[15:0]``
     - out
     - 16
     - Metal3
     - 542.90 to 572.30
   * - north
     - ``ahb_htrans[0]``
     - in
     - 1
     - Metal2
     - 824.96
   * - north
     - ``hclk``
     - in
     - 1
     - Metal2
     - 1,374.08
   * - north
     - ``hresetn``
     - in
     - 1
     - Metal2
     - 1,375.04
   * - north
     - ``ahb_irq``
     - out
     - 1
     - Metal2
     - 1,376.00
   * - north
     - ``ahb_hwrite``
     - in
     - 1
     - Metal2
     - 1,376.96
   * - north
     - ``ahb_hwdata[31:0]``
     - in
     - 32
     - Metal2
     - 1,377.92 to 1,423.04
   * - north
     - ``ahb_hsize[2:0]``
     - in
     - 3
     - Metal2
     - 1,385.60 to 1,388.48
   * - north
     - ``ahb_haddr[11:0]``
     - in
     - 12
     - Metal2
     - 1,386.56 to 1,441.28
   * - north
     - ``ahb_hrdata[31:0]``
     - out
     - 32
     - Metal2
     - 1,419.20 to 1,457.60
   * - north
     - ``ahb_hready``
     - in
     - 1
     - Metal2
     - 1,425.92
   * - north
     - ``ahb_hsel``
     - in
     - 1
     - Metal2
     - 1,426.88
   * - north
     - ``ahb_htrans[1]``
     - in
     - 1
     - Metal2
     - 1,427.84
   * - north
     - ``ahb_hresp``
     - out
     - 1
     - Metal2
     - 1,430.72
   * - north
     - ``ahb_hreadyout``
     - out
     - 1
     - Metal2
     - 1,431.68
   * - south
     - ``scan_in[3:0]``
     - in
     - 4
     - Metal2
     - 824.96 to 827.84
   * - south
     - ``scan_out[3:0]``
     - out
     - 4
     - Metal2
     - 1,136.00 to 1,143.68
   * - south
     - ``scan_out[4]``
     - out
     - 1
     - Metal2
     - 1,139.84
   * - south
     - ``test_mode``
     - in
     - 1
     - Metal2
     - 1,191.68
   * - south
     - ``scan_en``
     - in
     - 1
     - Metal2
     - 1,338.56
   * - south
     - ``core_rst_n``
     - in
     - 1
     - Metal2
     - 1,398.08
   * - south
     - ``scan_in[4]``
     - in
     - 1
     - Metal2
     - 1,455.68
   * - south
     - ``core_clk``
     - in
     - 1
     - Metal2
     - 1,456.64

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - ``func``
     - ``shift``
     - Registers
   * - ``core_clk``
     - south
     - 120 MHz (8.333 ns)
     - 20 MHz (50 ns)
     - every unit but the AHB slave and registers, scan chains 0 to 3
   * - ``hclk``
     - north
     - 50 MHz (20 ns)
     - 20 MHz (50 ns)
     - the AHB slave and registers, scan chain 4

The two clocks are asynchronous, and all crossings between them lie inside
the block (specification, section "Clocks, resets and crossings"). The chip
needs no phase relation between them. The timing models carry the insertion
delay of each clock inside the block, which the clock tree of the chip balances
like that of any other sink.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Asserted
     - Released
   * - ``core_rst_n``
     - south
     - asynchronously
     - asynchronously, through a two-flop synchronizer on ``core_clk``
   * - ``hresetn``
     - north
     - asynchronously
     - by the fabric on an ``hclk`` edge, within the AHB budget

Each reset also reaches the other domain through a two-flop synchronizer.
Each must stay low for at least 167 ns (8 ``hclk`` and 20 ``core_clk``
cycles) with both clocks running. The interface document, section "Resets",
says what each one clears. The chip can drive each copy's ``core_rst_n`` on
its own to restart one tracker, since its registers keep their values and
``REPUSH`` tells the software. Asserting ``core_rst_n`` clears
``in_ready`` and the ``out_`` ports at once, at any point of the
``core_clk`` cycle, so they can change inside the setup window of the
registers that sample them. A chip that resets one tracker alone must
therefore reset that tracker's front end and decoder together with it, or
keep them from sampling ``in_ready`` and the ``out_`` ports from the
assertion until the reset is released. ``hresetn`` normally comes with the
fabric's reset and can be shared by the four copies. ``core_rst_n`` has no clocked
budget. The constraints tie it to ``core_clk`` only to bound its
spread inside the block to one core period, and check no hold on it.

``scan_en`` and ``test_mode`` are static within a mode, both 0 in ``func``
and both 1 in ``shift``. The constraints of both modes hold them by case
analysis, so they have no budget and must settle before the clocks run. In
``shift`` both clock ports carry the tester's 20 MHz clock. In
``test_mode`` the reset synchronizers pass their inputs straight through,
so the reset pins clear the registers directly (specification, section
"Test").

Port budgets
------------

A budget is an external delay at the pin, counted from the mean clock
arrival at the registers inside (the constraints name a register clock pin
as the reference). For an input, the maximum is the latest time after the
clock edge at which the signal may reach the pin. For an output, it is the
time that the receiver needs after the pin, and the block drives the pin by
the period less that. Every minimum is 0, so an input must not change before
the edge, and a receiver's hold must be met with no delay outside the block.

The block was closed with all inputs driven as by ``sg13g2_buf_4`` and
all outputs loaded with 20 fF, or 40 fF on the ``ahb_`` ports because the
fabric runs to four trackers. The transition limit inside the block is
1.2 ns on the base stepping. In ``shift`` the functional ports keep their
budgets in ns, so their share of the 50 ns period is small.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ns)
     - Share of period
     - ``shift`` (ns)
     - Share of period
     - Load (fF)
   * - ``in_valid``, ``in_data``, ``in_pilot``, ``in_first``, ``in_last``,
       ``in_tag`` (in)
     - ``core_clk``
     - 3.3
     - 0.40
     - 3.3
     - 0.066
     - 20
   * - ``in_ready`` (out)
     - ``core_clk``
     - 3.3
     - 0.40
     - 3.3
     - 0.066
     - 20
   * - ``out_*`` (out)
     - ``core_clk``
     - 3.75
     - 0.45
     - 3.75
     - 0.075
     - 20
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hready``, ``ahb_hwdata`` (in)
     - ``hclk``
     - 10
     - 0.50
     - 10
     - 0.20
     - 40
   * - ``hresetn`` (in)
     - ``hclk``
     - 10
     - 0.50
     - 10
     - 0.20
     - 20
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq`` (out)
     - ``hclk``
     - 10
     - 0.50
     - 10
     - 0.20
     - 40
   * - ``scan_in[3:0]`` (in), ``scan_out[3:0]`` (out)
     - ``core_clk``
     - 3.333
     - 0.40
     - 20
     - 0.40
     - 20
   * - ``scan_in[4]`` (in), ``scan_out[4]`` (out)
     - ``hclk``
     - 8
     - 0.40
     - 20
     - 0.40
     - 20

Power
-----

Inside, the block has Metal1 rails, Metal5 stripes and TopMetal1 stripes
(specification, section "Floorplan"). The TopMetal1 stripes are its supply
pins. They are upright, 4 um wide, run from y = 19.78 to 1,407.48 um and
come in pairs every 75.6 um, 30 ``VSS`` stripes centred at
x = 38.00 + 75.6k um and 29 ``VDD`` stripes at x = 75.80 + 75.6k um.

The chip feeds the block from its TopMetal2 grid. The project models that
grid as level straps 10 um wide, each net every 180 um, with ``VDD``
centred at y = 70 + 180k um and ``VSS`` at y = 160 + 180k um from the
block's bottom die edge. Each strap joins the stripes of its own net
through a TopVia2 array at each crossing. A strap counts where it lies on
the stripes over its whole width, which gives 8 ``VDD`` straps (y = 70 to
1,330 um) and 7 ``VSS`` straps (y = 160 to 1,240 um) over the block, and
232 ``VDD`` and 210 ``VSS`` feed points. ``flow/power_sources.py`` writes
these points from the routed DEF into ``signoff/prase_che.sources.toml``
(``make power-sources``), and the sign-off's static IR analysis feeds the
block there. The static drop at these feed points is given in the table of
targets in the README (section "Targets and results").

We measure chip y so that the ``VDD`` straps lie at 70 + 180k um. Each
copy's origin must then lie on the grid's 180 um period (y = 180n), so that
all copies see the same feed points as the sign-off. In x a copy may stand
anywhere, since the straps cross its whole width. Copies stacked in y
therefore stand a whole number of periods apart. The least is 1,440 um (8
periods), since the block is 1,427.26 um tall, and it leaves a gap of 12.74
um, too narrow to route to the pins on the facing north and south edges
(section "Spacing and keep-outs"). Stacked copies stand 1,620 um apart, with
a gap of 192.74 um.

Hand-off views
--------------

``make handoff`` writes the views of the base stepping into
``build/prase_che/handoff``, and ``make eco-handoff`` those of the second
stepping into ``build/prase_che_eco/handoff``. They are written from the
stepping's routed database in several sessions. The first writes the
netlist, the parasitics and the abstract. Each corner's timing model then
has a session of its own with only that corner's libraries loaded, because
with both loaded the fast model took the slow corner's clock-to-output, and
so has each mode's SDC. The GDS of the stepping is copied in last, and
``MANIFEST`` lists the SHA-256 sum of each view.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``prase_che.lef``
     - the abstract, with the outline, the signal pins, ``VDD`` and ``VSS``
       on TopMetal1 and obstructions on Metal1 to TopMetal1
   * - ``prase_che.gds``
     - the whole layout, streamed from the routed DEF with the kit's cell
       and SRAM layouts, top cell ``prase_che``
   * - ``prase_che.v``
     - routed netlist without filler cells
   * - ``prase_che_slow.spef``, ``prase_che_fast.spef``
     - parasitics of the routed block, with ``|`` as the hierarchy divider
       because the flat layout keeps the RTL's hierarchy in its cell names
       (``u_accumulator/_1870_``). The extraction rules hold one model, so
       both files hold the same extraction and the corners differ by their
       libraries.
   * - ``prase_che_func.sdc``, ``prase_che_shift.sdc``
     - the stepping's constraints as the timer holds them in each mode, with
       propagated clocks, port delays referred to a register clock pin, and
       ``scan_en`` and ``test_mode`` held for the mode
   * - ``prase_che_model.sdc``
     - the stepping's constraints without their ``set_driving_cell`` lines,
       read by both model sessions
   * - ``prase_che_slow.lib``
     - timing model ``prase_che_slow`` of the slow corner, with the cells
       and SRAMs at 1.08 V and 125 C and the slow SPEF
   * - ``prase_che_fast.lib``
     - timing model ``prase_che_fast`` of the fast corner, with the cells
       at 1.32 V and -40 C, the SRAMs at 1.32 V and -55 C (the kit's fast
       SRAM view) and the fast SPEF
   * - ``eco/``
     - second stepping only, the ECO's script and the constraints that it
       adds
   * - ``MANIFEST``
     - SHA-256 sums of the files above

The model sessions name no mode, so the constraints take their default and
both models are of the ``func`` mode. ``shift`` has its SDC but no model.
The models' ``area`` (2,954,500 um2 in release 1.0) is the sum of the
block's cells, fill and SRAMs, not the die's 3,257,121 um2, so the chip
takes the block's size from the abstract.

The models are written from an SDC without ``set_driving_cell`` lines,
because the model would count the driver of the clock port into each arc.
The drivers of the chip take their place. The model writer also leaves out
exceptions given with ``-to``, as the hand-off log of run r05 warns, so the
bounds on the clock crossings are not in the models. The models of r05 carry
setup and hold arcs from ``hresetn`` to both clocks and a setup arc from
``core_rst_n`` to ``core_clk``. The chip gives the arcs to ``core_clk`` the
treatment that the constraints of the block give them: a bound of one core
period on ``core_rst_n``, a bound of the fabric's budget plus one core
period on ``hresetn``, and no hold check on either.

Placing four trackers
---------------------

Orientation
~~~~~~~~~~~

We place all copies in R0, as in the example below. Mirroring changes no
cell and no wire, so a mirrored copy keeps its netlist, SPEF and timing
models, and only its pin edges swap. A quarter turn is not allowed, since
the TopMetal1 stripes would then lie level and cross none of the straps.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pin edges
     - Block origin for the same feed points
   * - R0
     - as built
     - south-west corner, at y = 180n
   * - MY
     - ``in_`` to the east, ``out_`` to the west
     - south-east corner, at y = 180n
   * - MX
     - ``ahb_``, ``hclk`` and ``hresetn`` to the south, ``core_clk``,
       ``core_rst_n``, ``scan_*`` and ``test_mode`` to the north
     - north-west corner, at y = 140 + 180n, so that the ``VDD`` straps
       lie 70 + 180k um below it
   * - R180
     - both swaps
     - north-east corner, at y = 140 + 180n

Spacing and keep-outs
~~~~~~~~~~~~~~~~~~~~~

Every edge carries pins, so no edge of a copy may abut another copy or any
other block. The chip keeps its cells and rails 20 um clear of the outline,
as the block keeps its own core 20 um inside the die, so that the tracks
beside the pins stay free for the wires that reach them.

Where the wires of an edge turn to run along it, they need room beyond that
halo. We size it for all wires of the edge to run along the edge on the
two layers of that direction, using half of their tracks, which takes the
number of pins times the track pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers along the edge
     - Routing width (um)
   * - west
     - 112
     - Metal2, Metal4 (0.48 um)
     - 53.8
   * - east
     - 123
     - Metal2, Metal4 (0.48 um)
     - 59.0
   * - north
     - 89
     - Metal3, Metal5 (0.42 um)
     - 37.4
   * - south
     - 14
     - Metal3, Metal5 (0.42 um)
     - 5.9

A channel between two copies takes the sum of the two edges that face each
other, 112.8 um between an east and a west edge and 43.3 um between a north
and a south edge, and holds no cells of the chip. These widths are
estimates from track counts and have not been routed at the chip level.

Over each copy the chip keeps to these rules:

* no cells of the chip over the outline or within 20 um of it
* a routing blockage on Metal1 to TopMetal1 over the outline, except at the
  pin shapes
* the supply straps on TopMetal2 at the positions given in section "Power",
  and any signals of the chip between them
* no via onto the block but the TopVia2 arrays where a strap crosses a
  stripe of its own net

Example
~~~~~~~

Four copies stand in a row in R0, with their origins at y = 0 and 2,448 um
apart in x (a whole number of Metal2 tracks). The row is 9,626.08 x
1,427.26 um. The AHB fabric runs along the north side of the row, where all
four ``ahb_`` edges face it, and the front end and the decoder lie along the
south side. Each of the three channels between copies is 165.92 um wide and
carries down to the data path the ``out_`` wires of the copy to its west
and the ``in_`` wires of the copy to its east, 235 wires that need
112.8 um. The ``in_`` edge of copy 0 and the ``out_`` edge of copy 3 face
the open chip. The fabric's cells stand at least 57.4 um above the row (the
halo and the north edge's routing width).

.. list-table::
   :header-rows: 1

   * - Copy
     - Origin x (um)
     - Origin y (um)
     - Orientation
   * - 0
     - 0
     - 0
     - R0
   * - 1
     - 2,448
     - 0
     - R0
   * - 2
     - 4,896
     - 0
     - R0
   * - 3
     - 7,344
     - 0
     - R0

If the data path wants the inputs of two copies together, copies 1 and 3
can be MY in the same outlines, with their origins (now their south-east
corners) at x = 4,730.08 and 9,626.08. The channels then carry only
``out_`` wires (246, 118.1 um) or only ``in_`` wires (224, 107.5 um), and
the feed points stay the same.

Steppings
---------

The base stepping is the block as the flow builds it from the RTL. The
second stepping is made from the routed base by a scripted ECO, which
closes the block again with a hold uncertainty of 60 ps on both clocks in
both modes and a transition limit of 0.8 ns. The ECO keeps the outline,
every pin, the SRAMs, the clock tree and the place of every flop. So the
abstract, the pin positions and the feed points are those of the base, and
the chip can take either stepping into the same floorplan, the same routing
to the pins and the same supply grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Base stepping
     - Second stepping
   * - hand-off folder
     - ``build/prase_che/handoff``
     - ``build/prase_che_eco/handoff``
   * - abstract and pin positions
     - the same
     - the same
   * - hold uncertainty, both clocks
     - 40 ps
     - 60 ps
   * - transition limit
     - 1.2 ns
     - 0.8 ns
   * - Liberty models, netlist, SPEF, GDS
     - its own
     - its own

The second stepping's constraints are the base's with the hold uncertainty
and transition limit above read after them, so its SDC differs in those
lines. A change of stepping replaces the Liberty models, the netlist, the
SPEF, the SDC and the GDS, after which timing, LVS and DRC of the chip are
run again. The ``MANIFEST`` of each folder tells which stepping a view
belongs to. The cell counts and slack of the ECO, and the IR drop of each
stepping, are in the table of targets in the README (section "Targets and
results").

Four-lane grade
---------------

The four-lane grade ``prase_che_l4`` is the same RTL built with four lanes,
which sustains one window every 5,000 cycles at 120 MHz with a latency of
at most 4,496 cycles, against 9,096 and 8,592 for the two-lane block (the
testbench measures 4,770 and 4,254, run r12). It is laid out from its own
netlist with its own outline, and signed off in one pass at the second
stepping's limits: 60 ps of hold uncertainty and a transition limit of
0.8 ns. It has a second stepping by a metal-only ECO (section "Second
stepping of the grade"). Its views carry the name ``prase_che_l4``
(top cell, abstract, netlist and models), so it can't be mistaken for the
two-lane macro, and ``make l4-handoff`` writes them into
``build/prase_che_l4/handoff`` by the same rules as above.

.. list-table::
   :header-rows: 1

   * - Item
     - Two-lane block
     - Four-lane grade
   * - die (um)
     - 2,282.08 x 1,427.26
     - 2,456.32 x 1,536.88
   * - core (um), 20 um inside the die
     - 2,242.08 x 1,387.26
     - 2,416.32 x 1,496.88
   * - window spacing, latency (cycles)
     - 8,866, 7,839
     - 4,770, 4,254
   * - hold uncertainty, transition limit
     - 40 ps and 1.2 ns (base), 60 ps and 0.8 ns (second stepping)
     - 60 ps and 0.8 ns
   * - TopMetal1 stripes
     - 29 ``VDD``, 30 ``VSS``
     - 32 ``VDD``, 32 ``VSS``
   * - chip straps over the block, feed points
     - 8 ``VDD``, 7 ``VSS``; 232 and 210
     - 9 ``VDD``, 8 ``VSS``; 288 and 256

The ports, clocks, resets, modes and port budgets are those of the
two-lane block. Every pin stands on the same edge, in the same order and at
the same spacing, with the same layer and shape. Each edge's pins are moved
as a group by a whole number of tracks, so that they sit at the mouths of
the grade's lane channel and over its spine. To find a pin of the grade,
add the shift of its edge to the two-lane position in the table of section
"Pins", and on the east and north edges measure from the grade's own die
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Shift along the edge
     - Span in the grade (um)
   * - west
     - 112
     - +14.70 um in y (35 Metal3 tracks)
     - y = 387.92 to 587.00
   * - east
     - 123
     - -18.48 um in y (44 Metal3 tracks)
     - y = 421.10 to 553.82
   * - north
     - 89
     - +86.88 um in x (181 Metal2 tracks)
     - x = 911.84 to 1,544.48
   * - south
     - 14
     - +87.36 um in x (182 Metal2 tracks)
     - x = 912.32 to 1,544.00

``flow/check_floorplan.py`` holds the grade's placed pins to the two-lane
floorplan's order and spacing (check ``pin_order``), so the chip can route
to either grade with the same order of wires along each edge. The wires
still land at other positions, so a change of grade moves the chip's pin
wires by the shifts above and its copies by the larger outline.

The TopMetal1 stripes keep the two-lane pitch of 75.6 um, ``VSS`` at
x = 38.00 + 75.6k um and ``VDD`` at x = 75.80 + 75.6k um. The chip's
straps keep their 180 um period from the block's bottom die edge, and each
copy's origin lies at y = 180n, as for the two-lane block.

Four copies of the grade stand in a row in R0 at a pitch of 2,622.24 um in
x (5,463 Metal2 tracks), which leaves the same 165.92 um channels between
them as the two-lane example, since the facing edges carry the same pins.
The row is 10,323.04 x 1,536.88 um. Stacked copies stand 1,800 um apart in
y (10 periods). Nine periods, 1,620 um, would leave a gap of 83.12 um,
short of the 83.3 um that two 20 um halos and the 43.3 um of north and
south wires take.

Second stepping of the grade
----------------------------

The grade's second stepping, ``prase_che_l4_eco``, changes three things in
function (interface specification, section "Second stepping of the
four-lane grade"):

* a pilot element's LLR pair leaves as (0, 0), which the decoder takes as
  an erasure, so it needs no pilot map of its own;
* the drop count in ``ERRINFO`` [23:16] holds at 255;
* a read-only ``REVISION`` register at 0x01C reads 1. On the first stepping
  that address answers with ERROR, which is how software tells the two
  apart.

The change was made in metal alone on the grade's spare cells
(specification, section "Spare cells"): 19 spare gates took the new logic,
pins of existing gates moved to their outputs, and 62 nets were routed
again. No cell was added, removed, moved or resized, and the fill, the
taps and the clock tree are those of the first stepping. So the outline,
every pin with its shape and layer, the TopMetal1 stripes and the feed
points are the same, and the chip takes either stepping into the same
floorplan, pin routing and supply grid.

What the chip must do differently:

* Replace the Liberty models, netlist, SPEF and GDS from
  ``build/prase_che_l4_eco/handoff``, and run timing, LVS and DRC of the
  chip again. The abstract is the same, and so are the SDC files, since
  the stepping keeps the grade's limits.
* Software reads 0x01C first and takes an ERROR response as the first
  stepping. It must not rely on the drop count wrapping, and on the second
  stepping a count of 255 means 255 or more.
* The decoder takes a (0, 0) pair as an erasure on either stepping; on the
  first stepping it must still mask the pilot positions itself.

The hand-off folder carries, besides the views, the ECO script
(``flow/prase_che_l4/eco.tcl`` with its procedures), the RTL, model and
testbench patches from ``eco/``, and the list of spare cells used, with
their places (``eco/spares_used.txt``).


Compact derivative
------------------

The compact derivative ``prase_che_l4_compact`` is the grade's cost-down
die. Its function is the grade's second stepping's, taken as RTL, so
software and the decoder treat it exactly as that stepping (section "Second
stepping of the grade"): ``REVISION`` at 0x01C reads 1. Its limits, ports,
clocks, resets, modes and port budgets are the grade's. Only the outline,
the pin coordinates and the feed points differ.

.. list-table::
   :header-rows: 1

   * - Item
     - Four-lane grade
     - Compact derivative
   * - die (um)
     - 2,456.32 x 1,536.88
     - 2,291.68 x 1,431.04
   * - core (um), 20 um inside the die
     - 2,416.32 x 1,496.88
     - 2,251.68 x 1,391.04
   * - utilization at the floorplan
     - 52%
     - 60%
   * - TopMetal1 stripes
     - 32 ``VDD``, 32 ``VSS``
     - 30 ``VDD``, 30 ``VSS``
   * - chip straps over the block, feed points
     - 9 ``VDD``, 8 ``VSS``; 288 and 256
     - 8 ``VDD``, 7 ``VSS``; 240 and 210

Every pin stands on the grade's edge, in the grade's order and at the
grade's spacing, with the same layer and shape. Each edge's pins move
together by a whole number of tracks: the west pins 13.44 um down, the east
pins 164.64 um west (with the die's edge) and 13.44 um down, the north pins
82.56 um west and 105.84 um down (with the die's edge), and the south pins
82.56 um west. For example ``in_first`` stands at (0.36, 573.56) um and
``core_clk`` at (1,461.44, 0.36) um.

The chip instantiates the module ``prase_che_l4``, and the cell in the
abstract, the Liberty models and the GDS is ``prase_che_l4`` as well,
because the derivative's ports are the grade's. Its view files carry the
name ``prase_che_l4_compact`` (``prase_che_l4_compact.lef``,
``prase_che_l4_compact_slow.lib``, ``prase_che_l4_compact.gds`` and so on,
written by ``make compact-handoff`` into
``build/prase_che_l4_compact/handoff``), and the Liberty library names are
``prase_che_l4_compact_slow`` and ``prase_che_l4_compact_fast``. A chip
takes either the grade's or the derivative's views for that cell, never
both.

What the chip must do differently:

* Plan the smaller macro, with the pins at the coordinates above, and run
  timing, LVS and DRC of the chip with the derivative's views.
* Feed the derivative from its 450 feed points: the chip's TopMetal2 straps
  keep their 180 um period from the die's bottom edge, and the sign-off's
  static drop is judged from exactly those points.
* Keep its 20 um die margins beside the middle macro row free of chip
  wiring, as for any other part of the block; the abstract obstructs them.

Six-lane grade
--------------

The six-lane grade ``prase_che_l6`` is the top speed grade. Its function is
the grade's second stepping's, taken as RTL, so software and the decoder
treat it as that stepping (section "Second stepping of the grade") and
``REVISION`` at 0x01C reads 1. Its ports, clocks, resets, modes and port
budgets are the grade's. The chip instantiates the module ``prase_che_l6``,
and its views carry that name. The signed-off layout is the routed grade
after a slew ECO, and ``make l6-eco-handoff`` writes its views into
``build/prase_che_l6_eco/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Four-lane grade
     - Six-lane grade
   * - die (um)
     - 2,456.32 x 1,536.88
     - 2,960.80 x 1,850.62
   * - core (um), 20 um inside the die
     - 2,416.32 x 1,496.88
     - 2,920.80 x 1,810.62
   * - utilization at the floorplan
     - 52%
     - 52%
   * - SRAMs
     - six
     - nine
   * - TopMetal1 stripes
     - 32 ``VDD``, 32 ``VSS``
     - 38 ``VDD``, 39 ``VSS``
   * - chip straps over the block, feed points
     - 9 ``VDD``, 8 ``VSS``; 288 and 256
     - 10 ``VDD``, 10 ``VSS``; 380 and 390
   * - power, sustained workload
     - 78.0 mW (run r24)
     - 76.1 mW (run r24; 77.5 mW in run r21, release 1.5; 114.6 mW in release 1.4's layout, run r19)

The nine SRAMs stand in three columns and three rows, every one R0 or MX:
the sample banks 0 to 2 on the south core edge, banks 3 to 5 in the middle
row, and the posterior macros 0 and 1 with the channel store between them on
the north core edge. The west and east columns touch the core edges, so the
chip sees the block's obstructions over all nine.

Every pin keeps the grade's edge, order, spacing, layer and shape, and each
edge's pins move together by a whole number of tracks. The west pins move
113.40 um up and the east pins 113.40 um up and 504.48 um east (with the
die's edge). The north pins move 556.32 um west and 313.74 um up (with the
die's edge), so that the AHB pins stand over the west spine. The south pins
move 281.76 um west. For example ``in_first`` stands at (0.36, 700.40) um,
``core_clk`` at (1,262.24, 0.36) um and ``ahb_hsel`` at (957.44, 1,850.26)
um. Release 1.4's layout of the grade (run r19) had the south pins 155.52 um
further west, with ``core_clk`` at (1,106.72, 0.36) um, because its
floorplan took the five ``scan_in`` pins for idle and left them out of the
centred span. The layouts since run r21 count them, so all 14 south pins moved
155.52 um east together, keeping their order and spacing; the chip's south
wiring to the block must follow. ``ahb_htrans[0]``, which the slave never reads, keeps its place in the
order at (355.52, 1,850.26) um, over posterior macro 0.

Full windows are spaced 3,581 cycles apart, one every 29.8 us at 120 MHz,
and a window's latency from its last input beat to its first output beat is
3,065 cycles. Narrow allocations are faster, since their groups take one row
each:

.. list-table::
   :header-rows: 1

   * - Allocation
     - Latency (cycles)
     - Spacing (cycles)
   * - 12 tones, 2,048 elements
     - 3,065
     - 3,581
   * - 6 tones, 1,536 elements
     - 2,462
     - 2,977
   * - 3 tones, 768 elements
     - 2,463
     - 2,723
   * - single tone, 256 elements
     - 2,465
     - 2,725

The output port still carries a beat of four LLR pairs a cycle at most, with
the same beats and order as the other levels. The last iteration of a
window is therefore bound by the port: its E pass takes two rows of six
every three cycles at 12 tones, and sends a full window's 512 beats in 512
cycles, one a cycle. That iteration takes about 854 cycles rather
than ``4,096/6`` = 683, which the spacing above includes. Only the
window's spacing and latency are limits.

What the chip must do differently:

* Plan the larger macro with the pins above, and run timing, LVS and DRC of
  the chip with the six-lane grade's views.
* Feed the block from its 770 feed points, with the chip's TopMetal2 straps
  on their 180 um period from the die's bottom edge.
* Budget 76.1 mW for the block on the sustained workload (run r24). The
  block now gates the clock of most of its registers with 161 clock gates,
  so its current follows the work: the lanes, the estimate unit and the
  output stage draw little between windows and passes.
