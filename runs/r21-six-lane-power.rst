r21: power recovery of the six-lane grade
=========================================

The six-lane grade signed off at 114.6 mW in run r19. This run finds where
that power goes, recovers it with clock gates at the causes and a lighter
clock tree, closes the floorplan's open items, and signs off a new layout
of the grade at the same outline, pins and limits.

Where the power went
--------------------

``make power-breakdown`` on run r19's sign-off folder (release 1.4's build,
the same DEF as r19) split the 114.6 mW by class and unit (specification,
"Power of the six-lane grade"). Almost all register power was clock pins:
10,440 of the 11,926 registers sat behind the RTL's 30 clock gates, but the
lanes' gates were open 79% of the cycles and the estimate unit's work gate
91%. A bench-side monitor on the sustained run counted, for each register
group, the cycles in which its value is used; the lanes' last-E-pass
registers, for example, are used in 11.5% of the cycles in which their gate
is open. The clock tree drove each cluster of eight registers with a
``buf_8`` for an 84 ps edge.

Clock tree trials
-----------------

At the clock stage of r19's placement, with r19's activity (the tree's own
cells given the activity of the gate or port above them) and the
placement's parasitics, ``openroad``'s ``report_power`` gave 122.0 mW for
r19's own tree:

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves
     - Clock power, mW
     - Total, mW
     - Setup slack, ns
   * - r19
     - ``buf_8`` (builder's choice)
     - 31.5
     - 122.0
     - +0.747
   * - t1
     - ``buf_2``
     - 20.4
     - 110.4
     - +0.798
   * - t3
     - ``buf_4``
     - 22.2
     - 113.0
     - +0.887
   * - t4
     - ``buf_1``
     - 23.5
     - 113.0
     - +0.767
   * - t6
     - ``buf_2``, clusters of 60 um at most
     - 23.9
     - 114.0
     - +0.821
   * - t7
     - ``buf_2``, trunk of ``buf_2`` to ``buf_8``
     - 20.8
     - 111.0
     - +0.895

A trial that sized cells down where setup had slack, after the repairs of
the clock stage, saved 0.1 mW for 0.5 ns of slack and was dropped. The t1 leaves with the
writer's padding on the ungated netlist, routed, gave 103.9 mW at a
sign-off of the power check alone (clock 19.2 mW), just over the target.

RTL
---

The review of the breakdown led to 132 clock gates in the six-lane build
only: 15 in each lane by pass kind, 31 in the estimate unit, and 11 on the
output stage, the input writer, the posterior store's write row and the
accumulator, with the output stage's unread ``gathered`` row left out.
Review case V5 changed the sequencer to leave a pass on its last row step.
The two-lane, four-lane and four-lane second-stepping netlists came out the
same as release 1.4's, byte for byte, after each change and on the final
RTL (SHA-256 c3371c69..., 313d87ab..., 64dcec5e...). The six-lane
testbenches pass: the patched bench 10 of 10 (3,581 and 3,065 cycles), the
locked bench with its listed miss at 0x01C, the first-stepping bench, the
stepping bench, ``make s1-l6`` (narrow windows at most 2,977 and 2,465
cycles) and ``make s1-l6-short``. ``make s1-l6-bad-power`` builds 34
copies with one gate's enable a cycle early, a cycle late or with a term
dropped; 33 are refused by the S1 test and the copy without ``pending`` in
the output stage's gate is the listed miss. Synthesis gave 84,853 cells
(85,395 in r19).

Floorplan and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - What happened
   * - p1, p2
     - one or two sites of padding on the input writer (ungated netlist)
     - worst bin 67.9% and 68.9%, both away from the west mouth; placed
       setup -0.40 and -1.14 ns at ``scan_out[3]`` before repair
   * - s4a, s4b
     - the AHB slave, then also the crossings, in a region over the west
       spine's north segment; the output stage in one at the east mouth
     - the slave alone fits (segment bins 48%); with the crossings
       detailed placement fails to legalize
   * - s4c
     - ``buf_2`` leaves and the writer's padding, no region
     - clock stage 112 mW estimated, slack +0.751 ns, tree skew 96 ps
   * - s4d
     - s4c with the AHB slave's region
     - the same power and bins, registers' arrivals spread 0.20 ns
       against 0.14
   * - s4e
     - s4d with the output stage's region at the east mouth
     - slack +0.549 ns, tree skew 185 ps, 0.7 mW more
   * - gated netlist, as s4c
     - the 52% rule would have widened the die by 1.44 um
     - the core is given (2,920.80 x 1,810.62 um)
   * - n0
     - the gated netlist at the frozen outline
     - global route 27 Metal2 edges over, in the die's east margin beside
       bank 5, where lanes 4 and 5 send their posteriors north
   * - n1
     - Metal2 closed in the margins beside the middle row
     - no overflow, no DRC marker, setup +0.738 ns, worst bin 68.3%
   * - n2
     - n1 with a site of padding on the estimate unit
     - worst bin 66.8% in the lane channel, four limits broken after
       routing; dropped

Layout n1 is the grade's layout. Its worst placed bin is 68.3%, in the
estimate channel below the channel store; the lane channel's west mouth is
at 62.3%. With the growth to routing (5.89%) counted these are 72.3% and
66.0%.

Sign-off
--------

``signoff run signoff/prase_che_l6.toml --record`` at commit 4364306
printed SIGNOFF PASS, 30 checks passed, on the routed DEF (SHA-256
4c15bef9...) and GDS (3e9491f4...), and renewed the grade's rows in
``runs/signoff.csv``. A first start of it stopped on the ``design`` check,
which refuses a testbench that binds into the design (the pass checker of
case V5); the checker left the design file's bench list and the run was
started again from the beginning.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r19
     - Run r21
   * - setup slack, core clock (slow, func)
     - +0.723 ns
     - +0.785 ns
   * - hold slack (fast, func)
     - +0.120 ns
     - +0.108 ns
   * - worst transition
     - 0.710 ns
     - 0.799 ns (the scan enable's tree, limit 0.8)
   * - static IR drop at 770 feed points
     - 0.072%
     - 0.053% (0.64 mV)
   * - power, sustained workload
     - 114.6 mW
     - 77.5 mW
   * - die area (goal 5,468,000 to 5,491,000 um2)
     - 5,479,316 um2 (no goal then)
     - 5,479,316 um2
   * - placed cells, cell area
     - 105,398 and 1,661,796 um2
     - 107,190 and 1,647,894 um2
   * - wire length
     - 5.54 m
     - 5.72 m
   * - coverage, lines and branches
     - 99.0% and 98.5%
     - 99.1% and 96.9%
   * - mutants caught, general and control draws
     - 90% and 80%
     - 93% and 75%
   * - DRC, LVS, antenna
     - no marker (main rules)
     - no marker (main rules)

Power
-----

``make power-breakdown`` on this run's sign-off folder, and on the folder
of the routed trial with the ``buf_2`` leaves and the writer's padding on
the ungated netlist (r19's RTL with the sequencer's change of case V5;
sign-off's power and IR checks alone, 103.9 mW),
which separates the two kinds of change:

.. list-table::
   :header-rows: 1

   * - Class, mW
     - Run r19
     - Leaves and padding alone
     - Run r21
   * - clock tree and gates
     - 29.39
     - 19.17
     - 14.31
   * - registers
     - 53.02
     - 52.67
     - 30.65
   * - combinational logic
     - 16.02
     - 15.86
     - 16.44
   * - SRAM macros
     - 16.20
     - 16.20
     - 16.14
   * - total
     - 114.63
     - 103.90
     - 77.54

.. list-table::
   :header-rows: 1

   * - Unit, mW, with the tree shared out
     - Run r19
     - Leaves and padding alone
     - Run r21
   * - control
     - 3.93
     - 3.28
     - 3.35
   * - input writer
     - 4.90
     - 4.34
     - 2.05
   * - sample store
     - 12.01
     - 11.78
     - 12.03
   * - posterior store
     - 8.54
     - 8.30
     - 7.95
   * - channel store
     - 0.71
     - 0.70
     - 0.59
   * - lanes 0 to 5
     - 55.27
     - 50.07
     - 39.02
   * - accumulator
     - 5.50
     - 4.83
     - 3.98
   * - estimate unit
     - 19.49
     - 17.03
     - 7.55
   * - output stage
     - 4.10
     - 3.42
     - 0.89
   * - top level, shared
     - 0.18
     - 0.14
     - 0.14

The whole breakdowns, with every clock gate's registers and duty and every
SRAM's accesses, are in ``runs/r21/power_breakdown_r19.rst`` and
``runs/r21/power_breakdown_r21.rst``, written by ``flow/power_breakdown.py``.
11,048 of the 11,866 registers (93.1%) stand behind one of the 161 clock
gates. The tree's leaves took 10.2 mW off the clock class; the RTL gates
took 22.0 mW off the registers and another 4.9 mW off the tree, and cost
0.6 mW of combinational logic. By unit the gates saved 11.1 mW in the
lanes, 9.5 mW in the estimate unit, 2.5 mW in the output stage and 2.3 mW
in the input writer, close to the figures that their duty gave.

Worst paths
-----------

The ten worst setup paths (slow corner, func mode, register to register
and SRAM) and the ten worst hold paths (fast corner), from the sign-off's
timing tables:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - What limits it
   * - +0.785
     - ``g_lane[5].u_lane/product_qq[0]``
     - ``g_lane[5].u_lane/sum_z_i[27]``
     - the lane's 29-bit sum of two products, in one stage
   * - +0.812
     - ``u_cordic/g_full.g_stage[2].held[68]``
     - ``g_stage[3].held[66]``
     - two CORDIC iterations a stage
   * - +0.821
     - ``u_regression/rate[0]``
     - ``u_phasor/phase_delta[36]``
     - the phasor's 37-bit step from the fitted rate
   * - +0.827
     - ``u_cordic/g_full.g_stage[0].held[41]``
     - ``g_stage[1].held[41]``
     - two CORDIC iterations a stage
   * - +0.829
     - ``u_regression/u_path_n/sum[6]``
     - ``u_regression/phase_start[31]``
     - the solve's shift-add sum to the fitted phase
   * - +0.832
     - ``u_regression/rate[0]``
     - ``u_phasor/phase_delta[33]``
     - as the third
   * - +0.832
     - ``g_lane[5].u_lane/product_qq[0]``
     - ``g_lane[5].u_lane/sum_z_i[28]``
     - as the first
   * - +0.834
     - ``u_phasor/phase_delta[4]``
     - ``u_phasor/phase[36]``
     - the phase recurrence's 37-bit add
   * - +0.835
     - ``u_sample_store/u_bank[2]`` (``A_DOUT[24]``)
     - ``u_sample_store/row_word[152]``
     - the SRAM's read access at the slow corner
   * - +0.835
     - ``u_sample_store/u_bank[2]`` (``A_DOUT[22]``)
     - ``u_sample_store/row_word[150]``
     - as the ninth
   * - +0.108
     - ``u_input_writer/g_wide.u_gearbox/row_slot[1][25]``
     - ``u_sample_store/u_bank[0]`` (``A_DIN[57]``)
     - the SRAM's hold requirement on its data input
   * - +0.109
     - ``u_input_writer/g_wide.u_gearbox/row_slot[4][16]``
     - ``u_sample_store/u_bank[5]`` (``A_DIN[16]``)
     - as above
   * - +0.110
     - ``u_posterior_store/write_row_word[37]``
     - ``u_posterior_store/u_sram[0]`` (``A_DIN[37]``)
     - as above, now behind the gather gate
   * - +0.116
     - ``g_lane[0].u_lane/total_m_i[2]``
     - ``g_lane[2].u_lane/in_b_q[7]`` (scan input)
     - a short scan hop between neighbouring lanes
   * - +0.118
     - ``u_posterior_store/read_row_word[61]``
     - ``u_regression/u_path_d/sum[20]`` (scan input)
     - a short scan hop
   * - +0.118
     - ``u_posterior_store/write_row_word[58]``
     - ``u_posterior_store/u_sram[1]`` (``A_DIN[10]``)
     - the SRAM's data input hold
   * - +0.120
     - ``u_posterior_store/write_row_word[39]``
     - ``u_sram[0]`` (``A_DIN[39]``)
     - as above
   * - +0.121
     - ``u_posterior_store/write_row_word[40]``
     - ``u_sram[0]`` (``A_DIN[40]``)
     - as above
   * - +0.121
     - ``u_posterior_store/write_row_word[80]``
     - ``u_sram[1]`` (``A_DIN[32]``)
     - as above
   * - +0.121
     - ``u_posterior_store/write_row_word[56]``
     - ``u_sram[1]`` (``A_DIN[8]``)
     - as above

The flow repairs hold to 0.15 ns for the SRAM inputs, since sign-off's
extraction gives them about 50 ps less; sign-off leaves +0.108 ns.

Own checks
----------

``make l6-checks`` passed: no unknown control output after reset (RTL and
synthesized netlist), a shift through all five chains, hold buffers 1.99%
of the cell area (3,324 cells, 32,759 um2), ``core_clk`` skew at the
registers 0.217 ns slow and 0.076 ns fast (0.136 and 0.058 in r19), the
routed netlist equivalent to the patched RTL free and register by register,
and the spare reach (349 islands of 8 cells, 24,696 um2, 1.93% of the
synthesized cell area; every register 6 or more spare logic gates within
100 um, every unit 60 or more). The tree has 3,486 cells over 11,584
registers, against 2,189 in r19, since each new gate has a tree of its own.

Pictures
--------

``doc/images/prase_che_l6_placed.png`` and ``_density.png`` (placement),
``_global_route.png`` and ``_congestion.png`` (global route of the clock
stage's placement) and ``_routed.png`` are this run's, each with a note of
its stage's inputs.

The whole DRC deck
------------------

``signoff run --only drc`` with ``extra_rules`` and ``density`` on, in a
scratch copy of the grade's configuration, on the GDS that signed off
(SHA-256 3e9491f4...): the main and the extra rules (862 rules) found no
marker, and only the density and filler-coverage rules fail (AFil.g, M1.j
to M5.j, M1Fil.h to M5Fil.h, TM1.c, TM2.c), as on the other levels without
fill (6,462 s). A first start of this run, made while the sign-off's
results were read, stopped when the disk filled up with trial folders;
those were removed and the run was started again from the beginning.

Released levels
---------------

The shared layout scripts gained settings that the other levels leave
empty (the core's size, placement padding and regions, the clock tree's
leaf cell) and the floorplan's rule for scan inputs, which only the
six-lane grade applies. ``make levels`` rebuilt the five other levels in
the working build folder, and their synthesized netlists and routed DEFs
are release 1.4's, byte for byte (SHA-256 186ca5e0... base, 3f46391f...
second stepping, ad3c1f60... grade, d1977e3b... grade's second stepping,
649bbef8... compact derivative; netlists c3371c69..., 313d87ab...,
64dcec5e...).

Not done
--------

Release 1.5 (the clean run of all six levels with ``make -j2 signoff`` and
``make -j2 release``) was not started in this run. The five other levels
were not signed off again here.
