r17: the compact derivative
===========================

The derivative ``prase_che_l4_compact`` was built from the grade's second
stepping's patched RTL, synthesized in its own folder, and laid out by
``flow/prase_che_l4_compact/setup.tcl`` on the grade's stages at 60%
(specification, section "Compact derivative"). Synthesis gave 60,214
cells, as for the stepping. The floorplan gave a die of 2,291.68 x
1,431.04 um (3,279,520 um2) at 60.06%.

Trial placements
----------------

The trial placements were judged by ``flow/unit_zones.py`` (where each unit
lands, the worst 40 um bin in each zone, the nets across the middle row)
and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Worst bin at placement
     - What happened
   * - 1
     - target density 0.60, channels split at 0.60 and 0.55, the grade's
       island grid
     - 70.1% at (1020, 340), in the spine's south segment
     - over the 70% limit; setup +0.153 ns placed
   * - 2
     - target density 0.56
     - 67.9%
     - lanes 1 and 2 take 14% and 26% of their area in the spine's south
       segment; setup +0.324 ns placed; global route on the clock stage's
       layout 0 overflow, setup +0.750 ns
   * - 3
     - islands from the registers, 19 cells (12 logic gates), within 80 um
     - 70.5%
     - 258 islands, 27,151 um2, 2.6% of the scan netlist's cells: too many
   * - 4
     - islands of 8 cells (6 logic gates), within 85 um
     - 66.8% at (1260, 1260)
     - 238 islands, 16,841 um2, 1.85% of the synthesized cell area; kept

Layouts
-------

Each layout took under two minutes from the floorplan to the GDS. The
placement is the same in every layout below, since only routing settings
changed. The router's figures are from ``route/figures.txt``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - What happened
   * - 1
     - trial 4 as it stands
     - global route 0 overflow, setup +0.814 ns; after the repairs 26
       Metal2 gcell edges one track over, all in the die's 20 um margin west
       of bank 2 (x 7 to 14 um, y 734 to 921 um), carrying some 20 wires of
       the input writer and the sequencer to their cells in the estimate
       channel's west end
   * - 2
     - Metal2 kept back 0.50 instead of 0.55
     - 26 edges over at the first global route: more wires drawn into the
       margin
   * - 3
     - the router's region adjustment of Metal2 set to 0 in the margins
     - 78 edges over, in the same margins: the region adjustment lowered
       the capacity there. Taken out.
   * - 4
     - margins beside the middle row closed to Metal2 and Metal4
     - after the repairs one Metal2 edge over in the spine at bank 2's
       north-east corner, where the wires now turn
   * - 5
     - and Metal2 0.50
     - one Metal3 edge over in bank 2's north halo beside the corner
   * - 6
     - and channel mouths 40 um wide at 30%
     - three edges over at the corner. Taken out.
   * - 7
     - and a placement driven by its own route estimate
     - the same placement and figures as layout 5. Taken out.
   * - 8
     - and Metal3 0.40
     - one Metal3 edge over at (785, 972) um, above the halo
   * - 9
     - margins closed to Metal2 alone, Metal4 open
     - no overflow at any global route; routed with no violation and no
       antenna violation

Layout 9 signed off but for the ``record`` check, which had no row for
the new level yet (below), with 0.039 ns of hold at bank 3's ``A_DIN[2]``,
31 ps less than the grade (review case D3). Layout 10 repairs hold to
0.15 ns, and is the derivative. Its placement is layout 9's. Layout 9's
router figures::

   global_route     setup WNS   0.814 TNS     0.000  hold WNS  -0.148 TNS   -1.154  overflow 0      DRC -      area 1995597 um2, 63.7 %
   repaired         setup WNS   0.770 TNS     0.000  hold WNS   0.089 TNS    0.000  overflow 0      DRC -      area 1999890 um2, 63.8 %
   final            setup WNS   0.799 TNS     0.000  hold WNS   0.092 TNS    0.000  overflow 0      DRC 0      area 1999890 um2, 63.8 %

Layout 10's::

   global_route     setup WNS   0.814 TNS     0.000  hold WNS  -0.152 TNS   -1.093  overflow 0      DRC -      area 2005026 um2, 64.0 %
   repaired         setup WNS   0.783 TNS     0.000  hold WNS   0.136 TNS    0.000  overflow 0      DRC -      area 2010925 um2, 64.2 %
   final            setup WNS   0.815 TNS     0.000  hold WNS   0.117 TNS    0.000  overflow 0      DRC 0      area 2010925 um2, 64.2 %

The same settings built twice, once through a trial settings file in a
scratch folder and once from the committed settings, gave the same routed
DEF, byte for byte.

The layout pictures (``doc/images/prase_che_l4_compact_*``) and the wire
demand across the channels (``prase_che_l4_compact_channels.txt``) are of
layout 10. The congestion map shows the spine and bank 2's corner as the
fullest parts, with no edge over. The router's tightest area is the west
margin's foot beside bank 2, at 114% of what detailed routing can fill.

Sign-off
--------

``signoff run signoff/prase_che_l4_compact.toml --record`` on layout 10::

   SIGNOFF PASS prase_che_l4_compact: 30 passed; not applicable: frozen, levels, faults, record
   figures: synth_cells=60214 die_area_um2=3.2795e+06 core_area_um2=3.1322e+06 cell_area_um2=1.1672e+06
     wire_length_um=3.7113e+06 power_mw=80.25 setup_slack_ns=0.79009 hold_slack_ns=0.072852
     throughput_ratio=0.954 latency_ratio=0.94617

The worst transition is 0.578 ns, the static drop 0.051% on VDD and 0.066%
on VSS from the chip's 450 feed points, and the worst hold path ends at
bank 3's ``A_DIN[4]``. The run before it, on layout 9, passed every check
but ``record``::

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for prase_che_l4_compact: run once with --record, and commit it

The project's own checks (``make compact-checks``) pass on layout 10: the
scan shift through all five chains, 1,966 hold cells (1.69% of the cell
area), the registers' skew of ``core_clk`` 0.120 ns at the slow corner and
0.048 ns at the fast one (``hclk`` 14 ps), equivalence of the routed
netlist with the patched RTL, free and register by register, and the spare
reach. The register-by-register proof first ended undecided on this
netlist, as on the grade's second stepping's ECO netlist, and passes since
the reference names its registers that reset to 1 (``tools/README.rst``).

The released levels
-------------------

The flow's scripts changed for the derivative (settings that no other
level sets, the spare islands' procedures, the hand-off views' names). The
four released levels were built again from commit 17cb383 and compared
with a build of release 1.2 (a78ddb4): the synthesized netlists, the
routed netlists and the routed DEFs of ``prase_che``, ``prase_che_eco``,
``prase_che_l4`` and ``prase_che_l4_eco`` are the same, byte for byte::

   c3371c69bad0cdba build/prase_che/synth/prase_che.v
   186ca5e0b31c0189 build/prase_che/final/prase_che.def
   6b5e3a6c3eb76c73 build/prase_che/final/prase_che.v
   3f46391f4b34ec4a build/prase_che_eco/final/prase_che.def
   0539fad51738c811 build/prase_che_eco/final/prase_che.v
   313d87ab4beea757 build/prase_che_l4/synth/prase_che_l4.v
   ad3c1f602bcd6a21 build/prase_che_l4/final/prase_che_l4.def
   01cdaa675d842c6f build/prase_che_l4/final/prase_che_l4.v
   64dcec5eef57baac build/prase_che_l4_eco/synth/prase_che_l4.v
   d1977e3ba7d7d714 build/prase_che_l4_eco/final/prase_che_l4.def
   ec86afa3460b75e7 build/prase_che_l4_eco/final/prase_che_l4.v

(first 16 hex digits of each SHA-256 sum, both builds).

Spare reach
-----------

``make compact-spare-reach`` on the routed layout: every register has 6 or
more spare logic gates within 100 um, the farthest register's nearest
spare lies 89.6 um away, and every unit reaches 61 to 612 logic gates (the
AHB slave 84). The check passes.

The whole DRC deck
------------------

``signoff run --only drc`` with ``extra_rules`` and ``density`` on, in a
scratch copy of the derivative's configuration, on the GDS that signed off
(SHA-256 54d8dc72..., from the routed DEF 649bbef8...): the main and the
extra rules (862 rules) found no marker, and only the density rules fail,
as on the grade (5,055 s). The GDS of a later build from the same DEF
differs from it only in the library's time stamp.
