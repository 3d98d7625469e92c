r14: spare cells in the four-lane grade
=======================================

The grade was laid out again with 77 islands of spare gates, placed and
fixed by ``flow/lib/spares.tcl`` before global placement (specification,
section "Spare cells"). The RTL, the synthesized netlist, the outline and
every other setting are those of r12. The final layout passes the whole
sign-off command::

   SIGNOFF PASS prase_che_l4: 30 passed; not applicable: frozen, levels, faults, record
   figures: synth_cells=60186 die_area_um2=3.7751e+06 cell_area_um2=1.1553e+06
     wire_length_um=3.7198e+06 power_mw=77.74 setup_slack_ns=0.74817 hold_slack_ns=0.070495
     throughput_ratio=0.954 latency_ratio=0.94617

The run wrote its figures into ``runs/signoff.csv`` (``--record``). A run
before it, on the same layout, passed every check but ``record``, which
found the power 4.6% under r12's 81.4 mW::

   FAIL  record       19 of 20 items passed, 0 s
         fail power_mw: 77.74, recorded as 81.447 (within 1.63)

Layouts
-------

Each layout took about three minutes from the floorplan to the GDS, so the
island plan was judged on routed layouts.

.. list-table::
   :header-rows: 1

   * - Layout
     - Islands
     - What happened
     - Fix
   * - 1
     - 62: the grid, the pin and SRAM islands
     - global route after antenna repair: one Metal4 gcell edge at 18
       against 17, beside bank 2's halo at (835, 850) um
     - Metal4 adjustment 0.10 for the grade (Metal4 22% used). Routed clean,
       setup +0.715 ns. The reach check then found the AHB slave with 30
       spare gates within 100 um, and the channel store's wrapper with 45
   * - 2
     - 83: a second island at each grid point in the spine
     - first global route: one Metal2 gcell edge at 20 against 19, at
       (806, 943) um on the same corner of bank 2
     - trials on copies: Metal2 adjustment 0.50 overflowed after repair; a
       halo region adjustment made it worse (26), since it takes capacity
       away rather than giving it back
   * - 3
     - 77: no islands in the spine's middle segment
     - no overflow in any global route, no router violation
     - signed off

Both overflows sat at the inner corner of bank 2, where every path between
the channels turns into the spine, and the islands of layout 2 in that
segment (six, at y = 768 um) took sites in the corridor that those paths
cross. Without them the Metal2 adjustment stays at the two-lane block's
0.55.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12, no spares
     - r14, spares
   * - setup slack, slow, ``func``
     - +0.799 ns
     - +0.748 ns
   * - hold slack, fast, 60 ps
     - +0.078 ns
     - +0.070 ns
   * - worst transition (0.8 ns)
     - 0.582 ns
     - 0.591 ns, ``scan_en_tree_3_1232/A``
   * - static IR drop at 288 ``VDD`` and 256 ``VSS`` feed points
     - 0.052%
     - 0.046% (0.55 mV)
   * - power, sustained workload
     - 81.4 mW
     - 77.7 mW
   * - placed cells, cell area, utilization
     - 70,875, 1,143,145 um2, 54.9%
     - 73,444, 1,155,256 um2, 55.3%
   * - spare cells
     - none
     - 1,463 (77 islands), 12,853 um2
   * - wire length
     - 3.674 m
     - 3.720 m
   * - ``core_clk`` register skew, routed, slow and fast
     - 0.115 and 0.045 ns
     - 0.129 and 0.047 ns
   * - hold buffers
     - 713 cells, 0.76%
     - 890 cells, 9,999 um2, 0.87%

The power fell by 3.7 mW with no change of netlist or workload. The clock
tree is 16.2 mW of the 77.7; we did not break r12's figure down the same
way, so the cause is not known.

Spare reach
-----------

``make l4-spare-reach`` on the routed DEF: every unit has 50 or more spare
gates within 100 um (Manhattan) of its registers. The weakest are the AHB
slave (60 gates, of which 48 are logic gates and 12 buffers) and the SRAM
capture registers, of which only 18% have a spare gate within 100 um of
themselves. The table is in the specification.

Own checks and the whole DRC deck
---------------------------------

``make l4-grade-checks``: no unknown control output after reset in the RTL
and the synthesized netlist, a shift through all five chains of the routed
netlist with no bit wrong, the figures above, and the routed netlist
EQUIVALENT to the RTL with registers free and register by register.

``signoff run --only drc`` with ``extra_rules`` and ``density`` on, in a
scratch copy of the configuration, read the GDS that signed off (the same
SHA-256, 99e84252...). The main and the extra rules found no marker. Only
the density rules fail, as without fill they must (5,886 s)::

   FAIL  drc          3 of 16 items passed, 5886 s
         fail rule/AFil.g, M1.j to M5.j, TM1.c, TM2.c: 1 each (global density)
         fail rule/M1Fil.h: 2, M2Fil.h to M5Fil.h: 18 each (800 x 800 um2 windows)

This settles the question left by r12, whose extra-rules run had read an
earlier build.

The two-lane steppings were rebuilt with the changed place script (which
places no spares when ``spare_island`` is empty). Their routed DEFs are the
same as release 1.0's, byte for byte.
