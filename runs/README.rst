Runs
====

One line per run that decided something. Each has a record in this folder.
Layout figures are at the slow corner unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - reference model only
     -
     -
     -
     -
     -
     -
     - ``r01-channel-rule.rst``
   * - r02
     - synthesis, lane count
     -
     -
     -
     -
     -
     - 840,029 (two lanes, 43,565 cells)
     - ``r02-first-synthesis.rst``
   * - r03
     - global placement, trial global route
     - +0.231 (ideal clocks)
     - 0
     -
     - 16,366
     -
     - 773,348 with scan flops
     - ``r03-first-placement.rst``
   * - r04
     - detailed route, GDS (run R7)
     - +0.862
     - 0
     - +0.081
     - 0
     - 0 (router)
     - 844,595 (1,688,288 with macros)
     - ``r04-first-route.rst``
   * - r05
     - whole sign-off run
     - +0.905
     - 0
     - +0.075
     - 0
     - 0 (kit's main rules)
     - 840,029
     - ``r05-first-signoff.rst``
   * - r06
     - whole sign-off run, ``--record``
     - +0.942
     - 0
     - +0.067
     - 0
     - 0
     - 844,043
     - ``r06-second-signoff.rst``
   * - r07
     - whole sign-off run, ``--record``
     - +0.945
     - 0
     - +0.046
     - 0
     - 0
     - 844,230
     - ``r06-second-signoff.rst``
   * - r08
     - whole sign-off run: SIGNOFF PASS
     - +0.945
     - 0
     - +0.046
     - 0
     - 0
     - 844,230
     - ``r06-second-signoff.rst``
   * - r09
     - base closure: routed clock figures, skew bound, feed points, whole
       DRC deck, whole sign-off run
     - +1.110
     - 0
     - +0.041
     - 0
     - 0 (main and extra rules)
     - 845,799
     - ``r09-base-closure.rst``
   * - r10
     - second stepping by ECO, sign-off of ``prase_che_eco``
     - +1.110
     - 0
     - +0.070 (60 ps)
     - 0
     - 0 (main and extra rules)
     - 845,986
     - ``r10-second-stepping.rst``
   * - r11
     - release 1.0: ``make signoff`` from a clean checkout, SIGNOFF PASS on
       both steppings
     - +1.110 (both)
     - 0
     - +0.041, +0.070 (60 ps)
     - 0
     - 0
     - 845,799 and 846,000
     - ``r11-release.rst``
   * - r12
     - four-lane grade ``prase_che_l4``: three layouts, SIGNOFF PASS on the
       third
     - +0.799
     - 0
     - +0.078 (60 ps)
     - 0
     - 0 (main and extra rules)
     - 1,143,145
     - ``r12-four-lane-grade.rst``
   * - r13
     - release 1.1: ``make signoff`` from a clean checkout, SIGNOFF PASS on
       all three levels, ``--release`` PASS on each
     - +1.110, +1.110, +0.799
     - 0
     - +0.041, +0.070, +0.078
     - 0
     - 0
     - 845,799, 846,000 and 1,143,145
     - ``r13-release.rst``
   * - r14
     - four-lane grade with 77 islands of spare cells: three layouts,
       SIGNOFF PASS on the third; the whole DRC deck on its GDS
     - +0.748
     - 0
     - +0.070 (60 ps)
     - 0
     - 0 (main and extra rules)
     - 1,155,256
     - ``r14-grade-spares.rst``
   * - r15
     - grade's second stepping, metal-only functional ECO on 19 spares:
       SIGNOFF PASS on the second sign-off; the whole DRC deck on its GDS
     - +0.748
     - 0
     - +0.071 (60 ps)
     - 0
     - 0 (main and extra rules)
     - 1,155,256
     - ``r15-grade-second-stepping.rst``
   * - r16
     - release 1.2: ``make -j2 signoff`` from a clean checkout, SIGNOFF PASS
       on all four levels, ``--release`` PASS on each
     - +1.110, +1.110, +0.748, +0.748
     - 0
     - +0.041, +0.070, +0.070, +0.071
     - 0
     - 0
     - 845,799, 846,000, 1,155,256 and 1,155,256
     - ``r16-release.rst``
   * - r17
     - compact derivative at 60%: four trial placements, ten layouts,
       SIGNOFF PASS on the tenth; the whole DRC deck on its GDS; the four
       released levels rebuilt byte for byte
     - +0.790
     - 0
     - +0.073 (60 ps)
     - 0
     - 0 (main and extra rules)
     - 1,167,233
     - ``r17-compact-derivative.rst``
   * - r18
     - release 1.3: ``make -j2 signoff`` and ``make -j2 release`` from a
       clean checkout, SIGNOFF PASS on all five levels, ``--release`` on each
     - +1.110, +1.110, +0.748, +0.748, +0.790
     - 0
     - +0.041, +0.070, +0.070, +0.071, +0.073
     - 0
     - 0
     - 845,799, 846,000, 1,155,256, 1,155,256 and 1,167,233
     - ``r18-release.rst``
   * - r19
     - six-lane grade: the six-lane RTL and testbenches, four trial
       placements, two layouts, SIGNOFF PASS on the second; the five
       released levels rebuilt byte for byte
     - +0.723
     - 0
     - +0.120 (60 ps)
     - 0
     - 0 (main rules)
     - 1,661,796
     - ``r19-six-lane-grade.rst``
   * - r20
     - release 1.4: ``make -j2 signoff`` from a clean checkout, SIGNOFF PASS
       on all six levels, own checks; ``make -j2 release``, SIGNOFF PASS on each
     - +1.110, +1.110, +0.748, +0.748, +0.790, +0.723
     - 0
     - +0.041, +0.070, +0.070, +0.071, +0.073, +0.120
     - 0
     - 0
     - 845,799, 846,000, 1,155,256, 1,155,256, 1,167,233 and 1,661,796
     - ``r20-release.rst``
   * - r21
     - six-lane grade's power recovery: breakdown, 132 clock gates, clock
       tree leaves, new layout at the frozen outline; SIGNOFF PASS with
       ``--record``, 77.5 mW against 114.6
     - +0.785
     - 0
     - +0.108
     - 0
     - 0
     - 1,647,894
     - ``r21-six-lane-power.rst``
   * - r22
     - release 1.5: ``make -j2 signoff`` from a clean checkout, SIGNOFF PASS
       on all six levels, own checks; ``make -j2 release``, SIGNOFF PASS on
       each; five levels byte for byte as release 1.4
     - +1.110, +1.110, +0.748, +0.748, +0.790, +0.785
     - 0
     - +0.041, +0.070, +0.070, +0.071, +0.073, +0.108
     - 0
     - 0
     - 845,799, 846,000, 1,155,256, 1,155,256, 1,167,233 and 1,647,894
     - ``r22-release.rst``
   * - r23
     - six-lane grade's open items beside the release: gated RTL against
       release 1.4's (undecided), a proof of mutant 90 (undecided), the
       placer's overflow for the worst bin (67.1% and 68.3%)
     -
     -
     -
     -
     -
     -
     - ``r23-open-items.rst``
   * - r24
     - RTL mends (reports after a fabric reset, the rate term of the phase
       fit, DESC writes in core reset), the pop count's bound, a new layout
       of every level at its frozen outline, the six-lane grade with a slew
       ECO; SIGNOFF PASS on all six levels with --record, own checks
     - +1.161, +1.161, +0.850, +0.850, +0.778, +0.713
     - 0
     - +0.065, +0.059, +0.069, +0.069, +0.063, +0.078
     - 0
     - 0
     - 841,276, 841,689, 1,153,089, 1,153,089, 1,170,811 and 1,653,956
     - ``r24-rtl-mends.rst``
   * - r25
     - the testbench's ``rate_bound`` run (rate at the edge of its clamp)
       and ``make bench-faults``; function checks of every level, no layout
     -
     -
     -
     -
     -
     -
     - ``r25-rate-bound.rst``
