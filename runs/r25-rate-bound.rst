r25: the rate at the edge of its clamp
======================================

The rate ``r = sat16(trunc(32*(w_b - w_a) / T))`` reaches its clamp when
``trunc(|w_b - w_a| / 1024)`` reaches the symbol count ``T``. The solve's
rate divide takes that quotient as the top of its dividend and flags an
overflow when the top is at least ``T``, and no case held the top exactly
at ``T``: a divider that flagged an overflow only above ``T`` passed every
test. This run adds a case and a testbench run that hold it there, and a
make target that shows the run refusing that fault. The RTL, the
constraints and the layouts are unchanged from run r24, so no layout stage
and no full sign-off was run.

What was added
--------------

* ``tests/cases/rate_bound``, written by ``model/make_cases.py``: five
  windows of one tone and one iteration, a pilot in every symbol at full
  amplitude, with the phase a V-shaped ramp. The generator reads the half
  slopes that the model's solve sees and refuses a window that misses the
  quotient meant for it.

  .. list-table::
     :header-rows: 1

     * - Tag
       - ``T``
       - ``w_b - w_a``
       - ``trunc(|w_b - w_a| / 1024)``
       - Rate expected
       - Rate with the fault below
     * - ``0xD0``
       - 256
       - 262,908
       - 256
       - 32,767
       - 32,735
     * - ``0xD1``
       - 256
       - -262,842
       - 256
       - -32,767
       - -32,727
     * - ``0xD2``
       - 128
       - 131,952
       - 128
       - 32,767
       - 32,732
     * - ``0xD3``
       - 32
       - -33,694
       - 32
       - -32,767
       - -32,766
     * - ``0xD4``
       - 256
       - 261,940
       - 255
       - 32,742
       - 32,742

* The testbench run ``rate_bound`` (``tests/bench``), in the design file of
  every level, so that each level's function checks run it: the five
  windows streamed with random input gaps, every output beat and result
  compared with the model's. The second stepping and the six-lane grade
  read the case as the stepping's model writes it (``make
  stepping-cases``), whose pilot LLRs are (0, 0); ``make
  stepping-cases-diff`` finds 928 pilot pairs erased and no other
  difference.
* ``make bench-faults`` (in CI's function checks):
  ``tests/cases/bench_faults/divider_overflow_equal.patch`` changes
  ``overflow <= dividend_top >= ...`` to ``>`` in a copy of the two-lane
  RTL, and the ``rate_bound`` run must end on ``BENCH FAIL`` with result
  mismatches.

Results
-------

``make bench-faults``: the run refuses the fault with 8 result mismatch
lines, the result port and ``RES0`` of windows ``0xD0`` to ``0xD3``, for
example "window result tag d0 snr ffff rate 7fdf offset 0000, expected tag
d0 snr ffff rate 7fff offset 0000". The output beats don't differ, since
every LLR of these windows sits at its clamp. Window ``0xD4`` is the same
with and without the fault. The target was seen to fail on two bad
inputs: the fault paired with the ``registers`` run ("run registers did
NOT refuse it"), and a copy of the patch with one context line changed
("the patch does not apply exactly").

The generator was seen to refuse two windows aimed off their quotient (a
distance of 1,100 at ``T = 256``, which reaches 257, and of -1,500 at
``T = 32``, which reaches 30).

The unpatched two-lane bench passes the run (5 windows, 232 beats in, 928
out, 5,196 core cycles). ``make model-check`` passes on every folder, and
``model/make_cases.py`` run into a scratch folder writes every committed
case byte for byte. The run also passes in ``make bench-l4-eco`` (the
second stepping's patched bench, all twelve runs pass) and in ``make
bench-lanes3`` (three lanes; ``rate_bound`` passes, and ``sustained``
fails its spacing check, the listed miss of three lanes at the two-lane
rate). The locked testbench on the second stepping's RTL and cases passes
eleven of its twelve runs at four lanes (``make bench-l4-eco-locked``) and
at six (``make bench-l6-locked``), with the listed miss of the
``registers`` run at 0x01C in both; ``tb/lanes6.mk`` now expects twelve
runs in the six-lane design file.

Function checks of the sign-off configurations (``signoff run CONFIG
--only lock,design,bench,coverage,mutants``, each into its own folder):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches (own bench)
     - General draw
     - Control draw
     - Survivors
   * - ``prase_che``
     - 16 of 16
     - 99.1%, 99.0%
     - 27 of 30, 3 proved equivalent
     - 15 of 20
     - 15, 21, 27, 92, 101, 102, 107, 109
   * - ``prase_che_l4``
     - 16 of 16
     - 99.0%, 98.8%
     - 28 of 30, 4 proved equivalent
     - 15 of 20
     - 15, 28, 92, 101, 102, 107, 109
   * - ``prase_che_l4_eco``
     - 16 of 16
     - 99.0%, 98.6%
     - 27 of 30, 4 proved equivalent
     - 16 of 20
     - 15, 28, 33, 92, 102, 103, 108
   * - ``prase_che_l6``
     - 16 of 16
     - 99.1%, 97.0%
     - 28 of 30, 3 proved equivalent, 1 set aside
     - 16 of 20
     - 4, 16, 90, 93, 104, 105

Every stage passed. The mutant figures and survivors are those of
``tb/mutants.rst``; the draw doesn't hold this fault, and no survivor lies
in the serial divider.

The other divides
-----------------

The same divider serves the slope, amplitude and level divides and the
SNR, and none of them can show the fault at an output. When a dividend's
top equals the divisor ``D``, the remainder starts at ``D`` and each step
adds the dividend bit shifted in, so every quotient bit comes out 1. That
is the value that the slope, the amplitude and the SNR take when they
saturate, as long as ``D`` plus the bits shifted in stays below ``2^30``
(``2^35`` for the SNR): the slope's ``D = n*Stt - St^2`` is at most
``256^2*(256^2 - 1)/12``, under ``2^29``; the amplitude's energy is at most
``256*2^19 = 2^27``; and the SNR's noise is under ``2^35/257`` when the top
equals it, since ``P < 2^35``. The level divide doesn't read the flag, and
the phase divide's top never reaches ``n``. This was reasoned from the RTL
and checked with a scratch bit-level model of the divider, not kept, with
and without the fault, on 20,000 random divisors under each bound with
random low dividend bits for each of the three divides: no result
differed. It was not simulated in the RTL. The rate divide's remainder has only 9 bits, so the
bits shifted in wrap it, and there the fault shows.

Not run
-------

No synthesis, layout or full sign-off: the RTL is unchanged, and the
layouts and sign-off of run r24 stand. The r24 sign-off ran the design's
testbench without ``rate_bound``. No release was made.
