r20: release 1.4
================

Release 1.4 is commit df755fe, built from a clean clone with an empty
build folder, by the two commands that the README gives::

   make -j2 signoff    # 17:54 to 20:57, 183 minutes, exit 0
   make -j2 release    # 20:57 to 22:56, 119 minutes, exit 0

The run was not stopped or resumed. ``make -j2 signoff`` built all six
levels to GDS with their hand-off views, one sub-make at a time over each
level's folder, then ran the six sign-offs two at a time and the project's
own checks:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, ns
     - Hold, ns
     - Power, mW
   * - ``prase_che``
     - SIGNOFF PASS, 31 passed
     - +1.110
     - +0.041
     - 54.5
   * - ``prase_che_eco``
     - SIGNOFF PASS, 31 passed
     - +1.110
     - +0.070
     - 54.5
   * - ``prase_che_l4``
     - SIGNOFF PASS, 31 passed
     - +0.748
     - +0.070
     - 77.7
   * - ``prase_che_l4_eco``
     - SIGNOFF PASS, 31 passed
     - +0.748
     - +0.071
     - 77.6
   * - ``prase_che_l4_compact``
     - SIGNOFF PASS, 31 passed
     - +0.790
     - +0.073
     - 80.2
   * - ``prase_che_l6``
     - SIGNOFF PASS, 31 passed
     - +0.723
     - +0.120
     - 114.6

Each run's ``record`` check compared its figures with
``runs/signoff.csv`` and passed, the six-lane grade's against the row of
run r19. The own checks passed: unknowns after reset, the scan shift
through every chain, the hold shares (1.68% on the six-lane grade), skew
and insertion delay, equivalence of every routed netlist with its RTL, free
and register by register (15 proofs, all EQUIVALENT), the spare reach of
the derivative and the six-lane grade, and the six-lane S1 tests on full
windows and on short last groups. The listed misses stood as listed and
nothing else failed: ``make grade-spare-reach`` printed the grade's two
spare-reach misses, and ``make bench-l4-eco-locked`` and ``make
bench-l6-locked`` each printed "2 mismatches, all at 0x01C".

``make -j2 release`` then ran ``signoff run --release`` on each level, two
at a time, and each printed SIGNOFF PASS with 31 checks passed.

The netlists and routed DEFs of the five levels of release 1.3 are the same
as in its run r18, byte for byte (routed DEFs 186ca5e0..., 3f46391f...,
ad3c1f60..., d1977e3b..., 649bbef8...), and the six-lane grade's routed
DEF is that of run r19 (4c33771d...). The GDS files were not compared.
