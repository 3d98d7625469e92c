r22: release 1.5
================

Release 1.5 is commit 5107623, built from a clean clone with an empty
build folder, by the two commands that the README gives::

   make -j2 signoff    # 08:05 to 11:35, 210 minutes, exit 0
   make -j2 release    # 11:35 to 13:23, 107 minutes, exit 0

The run was not stopped or resumed. The jobs of run r23 and a CI run
shared the machine with it for part of the time. ``make -j2 signoff`` built all six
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
     - +0.785
     - +0.108
     - 77.5

Each run's ``record`` check compared its figures with
``runs/signoff.csv`` and passed, the six-lane grade's against the row of
run r21. The own checks passed: unknowns after reset, the scan shift
through every chain, the hold shares, skew and insertion delay,
equivalence of every routed netlist with its RTL, free and register by
register (all EQUIVALENT), the spare reach of the derivative and the
six-lane grade, the six-lane S1 tests on full windows and on short last
groups, and the six-lane grade's 34 bad builds of its power clock gates, of
which 33 were refused by S1 and the one listed miss (``pending`` dropped
from the output stage's gate, which can't change behaviour) stood as
listed. The other listed misses stood as listed and nothing else failed:
``make grade-spare-reach`` printed the grade's two spare-reach misses, and
``make bench-l4-eco-locked`` and ``make bench-l6-locked`` each printed
their misses at 0x01C alone.

``make -j2 release`` then ran ``signoff run --release`` on each level, two
at a time: each printed SIGNOFF PASS with 31 checks
passed.

The netlists and routed DEFs of the five other levels are those of
release 1.4 (run r20), byte for byte, SHA-256 of the release's build
against release 1.4's build:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``prase_che`` synthesized netlist
     - c3371c69bad0cdba
   * - ``prase_che_l4`` synthesized netlist
     - 313d87ab4beea757
   * - ``prase_che_l4_eco`` and ``prase_che_l4_compact`` synthesized netlist
     - 64dcec5eef57baac
   * - ``prase_che`` routed DEF
     - 186ca5e0b31c0189
   * - ``prase_che_eco`` routed DEF
     - 3f46391f4b34ec4a
   * - ``prase_che_l4`` routed DEF
     - ad3c1f602bcd6a21
   * - ``prase_che_l4_eco`` routed DEF
     - d1977e3ba7d7d714
   * - ``prase_che_l4_compact`` routed DEF
     - 649bbef8b43123ca

The six-lane grade's synthesized netlist (5b3384d85d7b798b) and routed DEF
(4c15bef994e59ba1) are those of run r21, which replace release 1.4's
(f4295fbf75dd33ee and 4c33771dada23873). Its GDS differs from run r21's
file only in the dates of the library and structure headers: with those
247 records' dates set to zero both hash to the same value. The other
levels' GDS files were not compared.
