r15: the grade's second stepping, a metal-only functional ECO
=============================================================

The second stepping ``prase_che_l4_eco`` takes three functional changes
(specification, section "Second stepping of the grade") on the routed grade
of r14, in metal alone, by ``make l4-eco``. The final ECO passes the whole
sign-off command::

   SIGNOFF PASS prase_che_l4_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=60214 cell_area_um2=1.1553e+06 wire_length_um=3.7241e+06 power_mw=77.64
     setup_slack_ns=0.74817 hold_slack_ns=0.070529 throughput_ratio=0.954 latency_ratio=0.94617
     eco_cells_changed=0

The run wrote its figures into ``runs/signoff.csv`` (``--record``). Its
``equiv`` check compares the ECO netlist with the patched RTL's synthesized
netlist (60,214 cells), its ``rtl`` check with the patched RTL, and its
``frozen`` check with the grade's routed DEF of r14: base layers, pins,
pin order, outline and clock tree unchanged, ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, and
``nets_rerouted`` 62.

Function
--------

``eco/prase_che_l4_eco_rtl.patch`` changes three statements of
``rtl/prase_lane.sv`` and ``rtl/prase_ahb_slave.sv``; make applies it, and
the model's and the testbench's patches, to copies in
``build/prase_che_l4_eco``. The RTL, the model and the locked testbench on
main are untouched.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - stepping's cases against the locked ones (``make stepping-cases-diff``)
     - only pilot pairs differ, each now (0, 0): 1,440, 483, 458, 217, 25
       and 333 pairs in sustained, narrow, short, markers, nopilot and
       saturation (24 of saturation's pilot pairs were (0, 0) already); no
       result word differs. Three bad inputs refused.
   * - patched testbench, ten runs, on the patched RTL (``make bench-l4-eco``)
     - all pass, 7.0 s
   * - locked testbench, reading the stepping's cases (``make bench-l4-eco-locked``)
     - nine runs pass; ``registers`` fails with 2 mismatches, both at
       0x01C, where it expects the first stepping's ERROR. A listed miss:
       the locked bench can't pass on a stepping that maps 0x01C.
   * - stepping testbench, 305 drops, ERRINFO at 254, 255 and after,
       REVISION and 0x01C on both steppings (``make stepping-bench``)
     - passes on both RTLs; each fails against the other stepping's
       expectations (``make stepping-bench-cases``)
   * - coverage and mutants of the patched RTL, in the sign-off
     - lines 98.9%, branches 98.5% (98.6% with the stepping testbench);
       mutants 93.3% and 75% of the control mutants, the grade's seven
       survivors at the same lines, no new one (``tb/mutants.rst``)

The locked testbench's ten runs on the ECO netlist were not run as such.
The sign-off's ``gatesim`` ran the patched testbench's ten runs on the
stepping's synthesized netlist and on the ECO netlist, from three random
starts and from all ones. A Verilator build of the grade's netlist with the
kit's cell models did not run (reads of ID and STATUS returned 0), so no
own gate-level target was kept.

The ECO
-------

The stage reads the routed grade, finds by structure the pins through
which a signal reaches one register group alone, and moves them onto new
nets that spare gates drive. Two nets are found by their names in the
frozen netlist (the drop enable's complement and the address-7 term), and
the stage checks their drivers. In lane 0 one of the five pins sat on a
gate that the grade's timing repair had rebuilt (``remap12995``); the
structural search found it as it found the others.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare gates
     - Pins moved
   * - pilot pair (0, 0), per lane
     - NOR2 and inverter
     - 5 (two on the flag, three on its complement)
   * - drop count at 255
     - 4 NAND2, 2 NOR2, AND2 (``full``), NOR2 and inverter (enable)
     - 2
   * - REVISION
     - NAND2 with tied inputs (constant 1), AND2
     - 2

That is 19 of the 1,155 spare gates, with 1,136 left; 62 nets were routed
again. The stage checks that no cell was added, removed, moved or resized,
and fails on any routing, antenna, limit or timing miss.

The first sign-off of the stepping failed one goal::

   FAIL  goals        7 of 8 items passed, 0 s
         fail eco_cells_changed: 1 (at most 0)

Its ``frozen`` check had passed with no change of base layers, and the
instance lists before and after were the same. The one cell counted as
added was the spare tie-high that gave REVISION its constant: it had no
connection at all before the ECO. A spare NAND2 whose inputs stay tied low
gives the same 1, and with it ``frozen`` counts 0 cells added, removed,
resized or moved and 62 nets rerouted.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, r14
     - Second stepping
   * - setup slack, slow, ``func``
     - +0.748 ns
     - +0.748 ns
   * - hold slack, fast, 60 ps
     - +0.070 ns
     - +0.071 ns
   * - worst transition (0.8 ns)
     - 0.591 ns
     - 0.591 ns, the same pin; the worst ECO net is 0.537 ns
       (``nets_touched.rpt``)
   * - static IR drop
     - 0.046%
     - 0.046% (0.55 mV)
   * - power, sustained workload
     - 77.7 mW
     - 77.6 mW
   * - wire length
     - 3.720 m
     - 3.724 m
   * - ``core_clk`` register skew, slow and fast; ``hclk``
     - 0.129, 0.047 ns; 7 ps
     - 0.129, 0.047 ns; 8 ps
   * - hold buffers
     - 0.87%
     - 0.87%, no cell added

The router's timer gave the stage's own figures as setup +0.744 ns and hold
+0.093 ns; the sign-off's are those above.

Equivalence
-----------

``make l4-eco-checks`` on the final ECO netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make equiv``: ECO netlist against the patched RTL, registers free
     - EQUIVALENT
   * - ``make equiv-rtl``: the stepping's synthesis against the patched
       RTL, register by register
     - EQUIVALENT
   * - ``make equiv-paired``: ECO netlist against the stepping's synthesis,
       register by register
     - EQUIVALENT
   * - ``make equiv-rtl``: ECO netlist against the patched RTL, register by
       register
     - INCONCLUSIVE (exit 2), unmatched registers, a listed miss
   * - shift through all five chains of the ECO netlist
     - no bit wrong
   * - hold share, skew
     - 0.87%; 0.129 ns slow, 0.047 ns fast

The direct paired check of the ECO netlist against the patched RTL ends
undecided with unmatched registers, a listed miss (``tools/README.rst``).
The ECO netlist against the stepping's synthesis, register by register, and
that synthesis against the patched RTL, register by register, both pass.

The whole DRC deck
------------------

``signoff run --only drc`` with ``extra_rules`` and ``density`` on, in a
scratch copy of the stepping's configuration, on the GDS that signed off
(SHA-256 a09009ad...): the main and the extra rules found no marker, and
only the density rules fail, as on the grade (6,725 s).

Review
------

Cases E1 to E9 of ``doc/design_review.rst`` were worked on the first ECO
netlist of this run. They found no functional fault. Three minor faults:
reach is weak per register (lane 3's ``decision_llr`` group lies 166 um
from the nearest island), the AHB slave reaches 48 logic gates, and the
ECO's reports showed no slew or load margins. The last is fixed; the first
two stand as weaknesses of the spare plan (specification, "Spare cells").
