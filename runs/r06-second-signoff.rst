r06: second whole sign-off run
==============================

The design of r05 with the port nets held from the clock stage and a 20%
slew margin in the limit repairs went through the whole sign-off command
again, with the crossing entries and the ``[[allow]]`` for ``HTRANS[0]``
added (``signoff run signoff/prase_che.toml --record``). Every check of the
design passed but one; the other failures were pending rows with nothing
left under them (structure, crossings, DRC, record), which were removed.

The miss::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst
   u_input_writer/u_data_gate/u_cell/SCE 1.219 ns (at most 1.2),
   g_lane[1].u_lane/post_new[7]$_DFF_PN0_/SCE 1.215 ns (at most 1.2)

The slew margin took the worst test-pin slew from 1.272 to 1.219 ns, but
the scan enable tree's leaves still drove 16 pins each across a wide area.
At fanout 8 the electrical check passes (the check alone on the rebuilt
design, 19 of 19 items). Port buffers now pass.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup slack, ``func``, slow
     - +0.905 ns
     - +0.942 ns
   * - hold slack, ``func``, fast
     - +0.075 ns
     - +0.067 ns
   * - worst test-pin slew
     - 1.272 ns
     - 1.219 ns
   * - ports without a buffer
     - 1
     - 0
   * - cell area
     - 840,029 um2
     - 844,043 um2
   * - power on the sustained workload
     - 51.8 mW
     - 51.8 mW

This run wrote ``runs/signoff.csv``.

r07: third whole sign-off run
-----------------------------

The scan enable tree at fanout 8 (commit c5ca8fb) went through the whole
sign-off command with ``--record``. All 29 checks of the design passed,
DRC and LVS included. The verdict was SIGNOFF FAIL on one item alone: the
pending row for ``record``, under which nothing failed any more, which was
then removed. Setup +0.945 ns (``func``, slow), hold +0.046 ns (``func``,
fast), power 50.6 mW, cell area 844,230 um2, 2.78 m of wire. The project's
own checks on the same database: no unknown control output after reset
(RTL and synthesized netlist), the scan shift through all five chains of
the routed netlist, 295 hold cells (3,888 um2, 0.46% of cell area),
utilization 54.27%, ``core_clk`` skew 0.315 ns and ``hclk`` skew 0.024 ns
at the slow corner (placement-estimated wires, since the timer can't read
the routed SPEF's flat names).

r08: fourth whole sign-off run
------------------------------

The same database with the corrected pending list (commit e8d4a49):
``SIGNOFF PASS prase_che: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. The record check compared its 20 figures with
``runs/signoff.csv`` and passed.
