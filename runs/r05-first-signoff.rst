r05: first whole sign-off run
=============================

The routed design of r04, rebuilt with the die at 1.6:1 (die 2,282.08 x
1,427.26 um, core 2,242.08 x 1,387.26 um), went through the whole sign-off
command (``signoff run signoff/prase_che.toml``) in both modes at the slow,
typical and fast corners. The verdict was SIGNOFF FAIL. Most failures were
rows of ``signoff/pending`` under which nothing failed any more. The real
misses fell into five classes:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - ``electrical``
     - ``slew/func/slow_1p08V_125C: 4 pins over; worst
       g_lane[1].u_lane/u_clock_gate/u_cell/SCE 1.272 ns (at most 1.2)``
     - The scan enable tree's leaves at the clock gates' test pins read 6%
       slower extracted than estimated. The limit repairs now keep a 20%
       slew margin.
   * - ``electrical``
     - ``port_buffers: 1 ports meet logic with no buffer or pad between:
       in_tag[0]``
     - Timing repair remapped a gate onto the port's own net, bypassing its
       buffer. The nets between the ports and their buffers are now held
       from the clock stage on.
   * - ``structure``
     - ``unread_input: ahb_htrans[0]``
     - The slave tells a transfer by ``HTRANS[1]`` alone. Listed under
       ``[[allow]]`` with that reason.
   * - ``crossings``
     - ``102 crossings with no [[crossing]] entry``
     - The configuration had no crossing entries yet. The toggles, the Gray
       count and the busy level are listed as synchronizers, the descriptor
       and report buses as qualified, and the resets as resets in ``func``.
   * - ``record``
     - ``runs/signoff.csv has no row for prase_che``
     - The next whole run records its figures.

An earlier attempt had stopped on the scan enable tree's nets, which had the
names of their buffers, and on scan ports without budgets; both were
mended before this run.

Passed, with figures: bench and coverage (lines 99.0%, branches 98.9%),
mutants (27 of 30, 16 of 20), gate-level simulation of the synthesized and
final netlists, equivalence and the RTL comparison (386 of 21,652 compare
points rest on 20,000 random cycles), placement, macros, grid, routing (no
marker), antennas, DRC (the kit's main rules, no marker; the extra rules
and density were not run), LVS, parasitics and corners, setup +0.905 ns
(``func``, slow), hold +0.075 ns (``func``, fast), clocks (latency 1.945 ns,
skew 0.313 ns, port skew 0.160 ns, clock slew 52 ps), constraints and
exceptions, power 51.8 mW on the sustained workload, static IR drop 0.04%
(0.52 mV), and both goals (throughput ratio 0.975, latency ratio 0.912).

The IR figure feeds each rail over all of its 29 or 30 TopMetal1 pin
shapes, so it is far better than the chip will see; no feed points of the
chip's TopMetal2 straps were given.
