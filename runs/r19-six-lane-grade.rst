r19: the six-lane grade
=======================

The six-lane grade ``prase_che_l6`` was built from the second stepping's
patched RTL with the six-lane logic (specification, section "Six-lane
grade"), synthesized in its own folder and laid out by
``flow/prase_che_l6/setup.tcl`` on the grade's stages.

Function and synthesis
----------------------

The patched testbench's ten runs passed at six lanes at the first build:
full windows 3,581 cycles apart with a latency of 3,065, against 3,635 and
3,131. The S1 test (``make s1-l6``) ran two full windows each of 12, 6, 3
and 1 tones and passed, with the narrow windows at most 2,976 and 2,465
cycles. On a copy that keeps the grade's group rate it failed on latency
and spacing alone (4,247 and 4,761 cycles on the narrow windows). The
locked testbench passed nine runs on the patched RTL, the registers run
missing at 0x01C as listed, and ten on the unpatched RTL. Coverage was
99.0% of lines and 98.5% of branches, mutants 90% and 80% caught, with one
new survivor (``tb/mutants.rst``).

Synthesis gave 85,395 cells and 1,282,346 um2, proved equivalent to the
patched RTL, free and register by register. The two-lane block's, the
grade's and the second stepping's synthesized netlists came out the same
as before, byte for byte.

Floorplan and trial placements
------------------------------

The floorplan gave a die of 2,960.80 x 1,850.62 um at 52.00%, with spines
of 283.52 and 283.84 um, a lane channel of 778.68 um and an estimate
channel of 457.92 um. Four trial placements were judged by the floorplan
check, ``flow/unit_zones.py`` and the placed timing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Worst bin at placement
     - Placed setup
   * - a
     - channels split at one density (0.40 and 0.40), north pins centred
       on all 89
     - 76.9% at (100, 620), the writer at the ``in_`` pins
     - -0.404 ns (``scan_out[3]``)
   * - b
     - the grade's split, 0.40 and 0.30
     - 72.3% beside bank 5
     - -0.299 ns (``scan_out[3]``)
   * - c
     - b with placer density 0.50
     - 66.2%
     - -1.148 ns, the lanes spread
   * - d
     - a with placer density 0.50
     - 61.5%
     - -0.940 ns

Trial b's settings were kept. The worst placed paths end at the scan
outputs, from chains stitched across the die, which the repairs fix; none
of the RTL paths that the plan named (the writer's and the sequencer's to
the east column, the lanes' results, ``h_e``) was among the worst 20, so
the RTL was not changed.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - What happened
   * - 1
     - trial b as it stands
     - global route 435 gcell edges over, all in the die's north margin:
       the 88 wired north pins stood over the channel store, since the
       span centred on the west spine included ``ahb_htrans[0]``, which
       connects to nothing, 549 um west of them
   * - 2
     - a pin that connects to nothing left out of the centred span
     - placed setup -0.028 ns (next +0.458 inside lane 5), worst bin 69.0%
       at the ``in_`` pins; global route 0 overflow, setup +0.772 ns;
       routed +0.691 ns setup, +0.133 ns hold, no DRC or antenna marker

Layout 2 placed 340 spare islands from the registers' positions (2,720
cells, 1.88% of the synthesized cell area). The worst bin with the growth
to routing counted (6.45%) is 73.5%, over the 70% aim, and stays a listed
miss (``signoff/pending``).

Sign-off
--------

``signoff run signoff/prase_che_l6.toml`` passed every check but the
record, which needs a first run with ``--record``. The GDS was then written
again after a comment change in the settings (the DEF stayed the same), and
the run with ``--record`` on that GDS (SHA-256 e9dd3ca1..., routed DEF
4c33771d...) printed SIGNOFF PASS, 30 checks passed, with the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, core clock (slow, func)
     - +0.723 ns
   * - hold slack (fast, func)
     - +0.120 ns
   * - worst transition
     - 0.710 ns (the scan enable's tree)
   * - static IR drop at 770 feed points
     - 0.072% (0.87 mV)
   * - power, sustained workload
     - 114.6 mW
   * - placed cells, cell area
     - 105,398 and 1,661,796 um2 (55.9% with the macros)
   * - DRC, LVS, antenna
     - no marker (main rules)

The project's own checks (``make l6-checks``) passed: no unknown control
output after reset, a shift through all five chains, hold buffers 1.68%
(2,645 cells, 27,969 um2), ``core_clk`` skew at the registers 0.136 ns slow
and 0.058 ns fast, ``hclk`` 4 ps, the routed netlist equivalent to the
patched RTL free and register by register, and the spare reach (every
register 6 or more spare logic gates within 100 um, the farthest 90.6 um
from its nearest spare, every unit 74 or more).

The whole DRC deck
------------------

``signoff run --only drc`` with ``extra_rules`` and ``density`` on, in a
scratch copy of the grade's configuration, on the GDS that signed off
(SHA-256 e9dd3ca1...): the main and the extra rules (862 rules) found no
marker, and only the density and filler-coverage rules fail, as on the
other levels without fill (9,276 s). The run overlapped the last hour of
the record run and the first sign-offs of the release run r20.

Released levels
---------------

The floorplan stage's scripts changed (a centre column, two spines, pins
over a chosen spine, two posterior macros), so ``make levels`` rebuilt the
five released levels. Their routed DEFs are the same as before, byte for
byte (SHA-256 186ca5e0... base, 3f46391f... second stepping, ad3c1f60...
grade, d1977e3b... grade's second stepping, 649bbef8... compact
derivative), and so are their synthesized netlists.
