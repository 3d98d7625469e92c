r24: RTL mends and a new layout of every level
===============================================

Three faults at the ports were mended in the RTL, two constraints and CI
gaps were closed, and every level was laid out again from its new netlist
and signed off. The mends and their tests:

* Reports after a fabric reset. The report crossing muted the next results
  or window drops after ``hresetn``, as many as windows had taken
  descriptors, whichever window they belonged to, so a new window's drop
  could be muted in place of the old window's result. A mark now travels
  with each window that took its descriptor before the reset (a flag for
  the window loading and a count of the oldest engine windows), and only
  those windows' reports are muted. Tests: ``make reset-faults`` (24 checks
  at six ``hclk`` phases on the two-lane, four-lane, stepping and six-lane
  RTL; 14 of 24 fail on the unmended RTL, for example "ERRINFO 00000000,
  expected 0001014c") and the design testbench's ``report_mute`` run.
* The rate term in the phase fit. The intercept ``f`` already held the mean
  of the rate term over the contributing groups, and the phasor added the
  whole term again. The polynomial is now ``32*f + 32*w*t + r*(t*(t -
  2*tm) + m)`` with ``m = trunc((2*tm*St - Stt) / n)``, formed on the
  solve's existing paths in its free slots, so the solve keeps its 106
  cycles and the window latency and spacing are unchanged. Test: ``make
  rate-check``, twelve full windows with rates from 3,221 to 32,767, judged
  against the channel. Before the mend 2,307 of 36,960 data bits were wrong
  and 10 of 12 windows failed (17.3 dB read as -2.5 dB at r = 32,212);
  after it no bit is wrong and every SNR is within 0.2 dB, at two, four and
  six lanes. The six cases' expected outputs were regenerated.
* ``DESC`` writes while the core is in reset. The fabric side saw the
  core's reset through a synchronizer that ``hresetn`` cleared to "core
  running", and decided a ``DESC`` write from that late view. A ``DESC``
  write is now decided in the third cycle of its data phase, after a core
  reset that fell before the address phase has passed the synchronizer,
  and the synchronizer is no longer cleared by ``hresetn``, so
  ``CORE_RESET`` shows the core's state from the first cycle after a
  fabric reset. Tests: ``make reset-faults`` (inputs a and b of the fault at
  twelve offsets of the reset's fall) and the STATUS reads from the first
  cycle after ``hresetn`` with the core held (they read ``20 20 60 ...`` on
  the previous RTL).
* The pop count's crossing is bounded to three quarters of a core period,
  not one ``hclk`` period, since two pops can come 16.67 ns apart.
* CI runs the early sign-off of all six levels (the four-lane grade on its
  own placement), the rate test, the reset checks and the first-pass test.

Outlines
--------

The base's, the grade's and the derivative's outlines were derived from
the netlist at the floorplan, and the mended RTL's cells moved them: the
base's die came out 0.96 um wider, 3,258,500 um2 against its die-area goal
of at most 3,257,200, and its first sign-off in this run failed that goal
alone. Each of the three now takes its frozen core (runs r05, r12 and r17),
as the six-lane grade already did, and every die is the one signed off
before.

Layout trials
-------------

Every stage from synthesis to GDS takes minutes on this machine, so each
idea was judged at global route and, where it got there, at detailed
routing. Figures are the router's, on its own parasitics.

.. list-table:: Four-lane grade (the derivative takes the same scripts)
   :header-rows: 1

   * - Trial
     - Route reserves (Metal2, Metal3, Metal4)
     - Result
   * - g1
     - 55%, 45%, 10% (the grade's settings)
     - repaired global route: one Metal4 edge beside bank 2's halo one wire
       over (18 against 17); the derivative one spine edge over
   * - g2
     - 55%, 45%, 5%
     - the same edge over after antenna repair (18 against 17); the
       derivative routes with no overflow at 50%, 40%, 5%
   * - g3
     - 55%, 45%, 0%
     - one Metal2 edge over among lanes 0 and 1's clock nets
   * - g4
     - 50%, 45%, 0%
     - no overflow; detailed routing with no violation, setup +0.724 ns
       (+0.839 ns with the frozen outline), hold +0.090 ns; taken
   * - g5
     - 50%, 40%, 5%
     - one edge over after repair

.. list-table:: Six-lane grade
   :header-rows: 1

   * - Trial
     - Change from the grade's r21 settings
     - Result at global route
   * - s1
     - none (55%, 45%, 10%)
     - overflow 4: two Metal2 edges two wires over beside bank 5's
       south-west corner
   * - s2
     - Metal2 50%
     - overflow 3, same corner
   * - s3
     - Metal2 45%
     - overflow 3
   * - s4
     - Metal4 0%
     - overflow 2
   * - s5
     - 50%, 40%, 5%
     - overflow 2
   * - s6
     - routability-driven global placement
     - overflow 6
   * - s7
     - clocks on Metal3 to Metal5
     - overflow 3
   * - s8
     - 50%, 40%, 0%
     - overflow 2
   * - s9
     - 45%, 35%, 5%
     - overflow 1
   * - s10
     - gcell grid aligned to the middle row's bank edge
     - overflow 6
   * - s11, s12
     - halos of 25 and 30 um
     - the grid and the south pins' region refused them
   * - s13
     - 40%, 30%, 10%
     - first route clean, repaired route two edges over
   * - s14
     - 40%, 30%, 0%
     - no overflow at any global route; detailed routing with no
       violation, but one inverter input at 0.83 ns (limit 0.8)
   * - s15
     - s14 with the limit repairs run again after the timing repairs
     - no overflow, no violation, no broken limit, setup +0.665 ns, hold
       +0.119 ns; its sign-off failed the slew limit at five pins (0.845 ns)
   * - s16
     - s15 with every limit repair at a 35% margin
     - overflow 1 (the placement moved)
   * - s17
     - s15 with the second limit repair at 35%, after the hold repair
     - hold 28 ps short on global routes, stopped
   * - s18
     - s15 with the second limit repair at 35%, between the setup and the
       hold repairs
     - no overflow, no violation, setup +0.670 ns, hold +0.123 ns; its
       sign-off failed the slew limit at 0.882 ns; taken, with the slew ECO

In every over-route the edges lay in the gcell row under bank 5's bottom
edge at its west end, where the bank's first data, mask and test pins sit
and the east spine's wires turn; the row is partly cut by the bank, so its
capacity there is about half. A scratch run that let the route go on with
overflow 3 (s1's settings) ended detailed routing with no violation, which
shows the edges had free tracks, but the flow starts detailed routing only
with no overflow, and s15 meets that.

The slew of s14, and those of the sign-offs below, were on nets that the
timing repair had rebuffered, for example
``out_rate[1]``'s register north of the middle row to its pin on the east
edge, round bank 5 in the die's east margin: an ``inv_2`` driving some 490
um to an ``inv_1``. The limit repairs had run before the timing repairs, so
they never saw it. The six-lane settings now run them once more between the
setup and the hold repairs, with a margin of 35%
(``limits_after_timing``); the other levels leave it off. That repair judges
slew on estimated wires, so the routed nets of s18 still came over the
limit at sign-off, and the slew ECO below fixed them.

Second steppings
----------------

The two-lane second stepping is the hold and transition ECO on the routed
base, run again on the new base: 57 cells added, 6 resized, none moved (63
of the 1,000 allowed), one long net's buffer resized for slew.

The grade's second stepping maps its patch onto the new grade's spare
cells. The ECO script found two nets of the grade's synthesized netlist by
name, and the mended AHB slave's synthesis renamed both: the drop enable's
complement is now ``_0056_`` and address 7's term ``_0010_``. A first
version took ``_0018_``, a NAND3 of the address bits that looked like the
term but is the read decode's word-3 term, and its netlist differed from
the patched RTL at ``ahb_hrdata[0]`` (``make l4-eco-checks``:
NOT-EQUIVALENT). The ECO now ties ``_0010_``'s one load, the OR that forms
the illegal term, low through a spare AND2 with its inputs tied low, and
gates the read data's bit 0 with its inverse. It uses 20 spares and routes
63 nets again, and ``make l4-eco-checks`` proves the ECO netlist equal to
the patched RTL with registers free and register by register, and to the
stepping's synthesized netlist register by register.

Sign-off
--------

``signoff run signoff/LEVEL.toml --record`` on each level, with the
design's own testbench of eleven runs (the locked ten and ``report_mute``),
the reset testbench as an extra bench on every level and the rate test on
the first-stepping levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, ns
     - Hold, ns
     - Power, mW
     - Release 1.5 (setup, hold, power)
   * - ``prase_che``
     - SIGNOFF PASS
     - +1.161
     - +0.065
     - 52.0
     - +1.110, +0.041, 54.5
   * - ``prase_che_eco``
     - SIGNOFF PASS
     - +1.161
     - +0.059
     - 52.0
     - +1.110, +0.070, 54.5
   * - ``prase_che_l4``
     - SIGNOFF PASS
     - +0.850
     - +0.069
     - 78.0
     - +0.748, +0.070, 77.7
   * - ``prase_che_l4_eco``
     - SIGNOFF PASS
     - +0.850
     - +0.069
     - 77.9
     - +0.748, +0.071, 77.6
   * - ``prase_che_l4_compact``
     - SIGNOFF PASS
     - +0.778
     - +0.063
     - 82.2
     - +0.790, +0.073, 80.2
   * - ``prase_che_l6``
     - SIGNOFF PASS
     - +0.713
     - +0.078
     - 76.1
     - +0.785, +0.108, 77.5


The last lines of the six runs, and four check lines of the six-lane run::

   SIGNOFF PASS prase_che: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS prase_che_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prase_che_l4: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS prase_che_l4_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS prase_che_l4_compact: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS prase_che_l6: 30 passed; not applicable: frozen, levels, faults, record
   PASS  electrical   19 of 19 items passed, 450 s
   PASS  slack        42 of 42 items passed, 459 s
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  lvs          11 of 11 items passed, 1458 s

The six-lane grade's worst transition is 0.799 ns at the slow corner, 1 ps
inside the limit, at an inverter of the timing repair's buffering that the
slew ECO's 10% margin left as it was.

The six-lane grade's first sign-off of this run failed one check,
``electrical``: five pins over the 0.8 ns slew limit at the slow corner,
worst 0.845 ns, all on nets that the timing repair had rebuffered across
the middle row in the die's east margin. The router's extraction had them
under the limit; the sign-off's slow corner takes the capacitance 1.12
times. A second limit repair after the setup repair, with 35% of the limit
kept free, left the placement and the global route as they were but did
not reach these nets, which it judges on estimated wires: the second
sign-off failed the same check at 0.882 ns. A repair that bounds every wire
to 300 um reached them but cost 1.7 ns of setup. The grade now takes the
two-lane block's ECO stage on its routed layout (``make l6-eco``): the open
timer, timing the routed layout with its extraction, lists every net within
10% of the limit, and the ECO resizes its driver. Four ``inv_2`` became
``inv_4`` (0.77 ns down to about 0.43 ns), 12 nets were routed again, the
legalization moved one flip-flop beside them by a site (which the two-lane
stepping's frozen-cell check refuses, and which the grade's own checks
therefore leave out), and setup and hold stayed at +0.670 and +0.123 ns. Timed against 0.714 ns, the
limit over the capacitance factor, no net is left. The third sign-off is
the one in the table.

Own checks
----------

All passed, with their listed misses: ``make checks``, ``eco-checks``,
``l4-grade-checks``, ``grade-spare-reach``, ``l4-eco-checks``,
``compact-checks``, ``l6-checks`` (with ``l6-eco-checks`` on the ECO's
netlist), ``stepping-bench``, ``bench-l4-eco-locked``,
``bench-l6-locked``, ``s1-l6``, ``s1-l6-short`` and ``s1-l6-bad-case``.
Every routed and ECO netlist is EQUIVALENT to its RTL with registers free
and register by register. The two-lane stepping's frozen-cell check ran once
on the six-lane ECO as well and refused the flip-flop that legalization had
moved by a site; the grade's checks leave it out, since that ECO is part of
its layout. The grade's spare reach
prints its two listed misses (the AHB slave's 48 logic gates, and 5,447
registers under one island's 12). The locked testbench on the stepping's
function misses exactly its two mismatches at 0x01C. The six-lane grade's
34 bad builds of its power clock gates: 33 refused by S1 and the one
listed miss. Two six-lane bad inputs had to be rebased, since the mended
sources moved their lines (the solve gate's bad build) or their expected
outputs (the spoiled S1 case); each makes the same change as before.

The five other levels' layouts were rebuilt from scratch with the final
scripts after the six-lane grade's changes to the shared route script (a
setting that is off for them), and their routed DEFs and netlists are
byte-identical to the ones that signed off (SHA-256 compared).

Not run
-------

* The whole DRC deck with the extra rules was not run on these layouts.
* No release run (``make -j2 signoff`` and ``make -j2 release`` from a
  clean clone) was made of this state.
* The reasons for the carried-over surviving mutants were not simulated
  again on this draw (``tb/mutants.rst``).
