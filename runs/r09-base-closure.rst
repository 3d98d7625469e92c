r09: closure of the base stepping
=================================

The signed-off base of r08 left four figures that chip integration could
not rely on: an IR drop fed over every pin shape, the kit's main DRC rules
alone, clock figures on placement-estimated wires, and a ``core_clk`` skew
of 0.315 ns. This run closes them. The RTL and the outline are unchanged.

Clock figures on routed parasitics
----------------------------------

The clock figure script read the routed SPEF and found none of its cells.
The layout is flat and its cell names keep the RTL's hierarchy
(``u_accumulator/_1870_``), and the SPEF's header gives ``/`` as the
divider, so the timer looked each name up as a hierarchical path. OpenROAD's
own SPEF of the same layout failed the same way in that script, which ruled
out the router's writer. The script now reads the SPEF with ``|`` as the
divider on both sides (from a copy whose header says so), and stops on any
driver with loads that stays unannotated. The 79 drivers without loads are
the SRAMs' unused data outputs. The case ``tests/cases/layout/spef_missing``
(a SPEF without one clock net) is refused::

   CHECK-FAIL: .../spef_missing.spef leaves 1 drivers with loads unannotated,
   such as clkbuf_0_hclk/X (unannotated)

On r08's routed database the figures split as follows (slow corner, late
arrivals). The 0.315 ns of r07 was the placement estimate of registers and
SRAM pins together.

.. list-table::
   :header-rows: 1

   * - Pins
     - Insertion (ns)
     - Spread (ns)
   * - 6,342 registers
     - 1.419 to 1.588
     - 0.169
   * - 6 SRAM clock pins
     - 1.122 to 1.186
     - 0.064
   * - both
     - 1.122 to 1.588
     - 0.466

The SRAM pins are hung about 0.34 ns ahead of the registers on purpose, for
their read paths and input hold. The register tree alone was over the
150 ps aimed at, so the tree builder's skew bound went from 0.15 to 0.07 ns:
routing spreads the arrivals by some 70% over the builder's estimate. A
trial at 0.07 ns (own build folder, the rest unchanged) gave:

.. list-table::
   :header-rows: 1

   * - Figure, routed parasitics
     - bound 0.15 ns (r08)
     - bound 0.07 ns (r09)
   * - register skew, slow / fast
     - 0.169 / 0.074 ns
     - 0.129 / 0.059 ns
   * - register insertion, slow, mean
     - 1.501 ns
     - 1.724 ns
   * - SRAM pins ahead of the registers' mean, slow
     - 0.338 ns
     - 0.374 ns
   * - ``core_clk`` tree cells
     - 1,190
     - 1,338
   * - setup WNS, the flow's extraction
     - +0.945 ns
     - +1.101 ns

The ``hclk`` tree (43 cells, 0.628 ns, 12 ps at the slow corner) keeps its
root at the centre of its registers, just east of the spine's north
segment. The specification ("Floorplan") gives the figures and the reason.

The rebuilt base also dropped five ``core_clk`` leaf buffers of r08 that
drove nothing.

Test pins
---------

The constraints meant to leave ``scan_en`` and ``test_mode`` free in the
flow, but never did: the SDC runs at the top level of Tcl, and its own
``set free_test_pins 0`` overwrote the flow's setting. A trial with the
pins really free missed setup by 8.864 ns at global route (TNS
-102,348 ns, overflow 1) and was stopped. The dead branch was removed, so
the constraints are unchanged and say what they do: the flow times the
layout with the test pins held at their ``func`` values, and shift paths
are judged at sign-off in ``shift`` mode.

IR drop at the chip's feed points
---------------------------------

``flow/power_sources.py`` writes the crossings of the chip's TopMetal2
straps with the block's TopMetal1 stripes (integration notes, "Power")
into ``signoff/prase_che.sources.toml``: 232 ``VDD`` and 210 ``VSS`` points
on 8 and 7 straps. ``signoff run --only power,ir`` on r08's database with
those sources::

   PASS  ir           2 of 2 items passed, 502 s
         note: static, with ideal supplies: VDD at the 232 points of
         power.sources; VSS at the 210 points of power.sources
   figures: power_mw=50.595 ... ir_drop_pct=0.0417 ir_drop_mv=0.501

In the whole run on r09's database the worst drop is 0.656 mV on ``VDD``
(0.055%, average 0.144 mV) and 0.637 mV on ``VSS``, at 54.5 mW. That is far
under the 3% limit, so the grid was not changed and there is no
before-and-after map. The figure leaves out the chip grid's own drop
between its pads and the block.

The whole DRC deck
------------------

``signoff run --only drc`` with ``[decks] extra_rules = true`` and
``density = true`` in a scratch copy of the configuration, on r08's GDS,
in the background with ``-j 4`` (2,912 s). The main and the extra rules
found no marker. The density rules fail, as expected of a block without
metal fill, which the chip adds at its level::

   FAIL  drc          3 of 16 items passed, 2912 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
         fail rule/M1Fil.h: 3 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler
              coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
         fail rule/M2Fil.h: 15 of ... (the same rule on Metal2 to Metal5: 15, 15, 13, 15)
         fail rule/M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 each (global density)

So no marker of the extra rules needed a fix in the flow. The same run on
the final base and on the final ECO database is recorded in
``r10-second-stepping.rst``.

Sign-off of the rebuilt base
----------------------------

``signoff run signoff/prase_che.toml -j 6`` on the base database built at
commit c6a2607 (skew bound 0.07 ns), with the configuration of commit
4947c12 (feed points)::

   SIGNOFF FAIL prase_che (not signed off): 30 passed; failed: record;
   not applicable: frozen, levels, faults
   fail power_mw: 54.494, recorded as 50.595 (within 1.01)

Every check of the design passed. The record check failed on power alone,
7.7% over r08's record, which is the larger clock tree (clock power 15.0 mW).
``--only power --record`` renewed that figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup slack, ``func``, slow
     - +0.945 ns
     - +1.110 ns
   * - hold slack, ``func``, fast
     - +0.046 ns
     - +0.041 ns
   * - power, sustained workload
     - 50.6 mW
     - 54.5 mW
   * - static IR drop
     - under 0.1%, fed over every pin shape
     - 0.055%, at the chip's feed points
   * - placed cells
     - 50,810
     - 50,983
   * - cell area
     - 844,230 um2
     - 845,799 um2
   * - wire length
     - 2.78 m
     - 2.73 m
