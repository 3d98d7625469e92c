r18: release 1.3
================

Release 1.3 is commit 3bcb84e, built from a clean clone with ``build/``
linked to an empty folder, by the two commands that the README gives::

   make -j2 signoff    # 07:13 to 09:16, 122 minutes, exit 0
   make -j2 release    # 09:16 to 10:42, 86 minutes, exit 0

The run was not stopped or resumed. ``make -j2 signoff`` built all five
levels to GDS with their hand-off views, one sub-make at a time over each
level's folder, then ran the five sign-offs two at a time and the
project's own checks:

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

Each run's ``record`` check compared its figures with
``runs/signoff.csv`` and passed. The own checks passed: unknowns after
reset, the scan shift through every chain, the hold shares, skew and
insertion delay, and equivalence of every routed netlist with its RTL,
free and register by register, the grade's second stepping's ECO netlist
and the compact derivative's included. The two listed misses stood as
listed and nothing else failed: ``make grade-spare-reach`` printed the
grade's two spare-reach misses, and ``make bench-l4-eco-locked`` printed
"2 mismatches, all at 0x01C".

``make -j2 release`` then ran ``signoff run --release`` on each level, two
at a time, and each printed SIGNOFF PASS with 31 checks passed.

The netlists and routed DEFs of the four released levels are those of
release 1.2, and the derivative's those of run r17, byte for byte. The
GDS files differ from the earlier builds only in the library's time stamp.
