r16: release 1.2
================

A clean checkout of commit 8c34474 with an empty build folder (a link to
an empty folder under /var/cache) ran ``make -j2 signoff``. It stopped in
the ``levels`` target: under ``-j2`` the grade's ECO hand-off wrote its key
before the ECO stage had made the list of spares that the key hashes::

   missing input build/prase_che_l4_eco/eco/spares_used.txt
   make[2]: *** [flow/flow.mk:239: build/prase_che_l4_eco/handoff/key] Error 1

Commit aa4008a makes that key wait for the ECO. The run went on in the
same checkout and build folder after a ``git pull`` of that fix and of the
pending rows (a78ddb4), which change no stage input. Only the stepping's
hand-off was made again; every layout, GDS and hand-off view of the first
part stands. The routed DEFs equal the working build's: the base's and its
ECO's are release 1.0's, byte for byte, and the grade's and its second
stepping's are those of r14 and r15.

Sign-off of the two-lane steppings in that run, and ``signoff run
--release`` on each, in the same build folder::

   SIGNOFF PASS prase_che: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS prase_che_eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off runs of the grade and its second stepping were stopped by the
kernel's out-of-memory killer: with the two grade runs, the two release
runs of the two-lane steppings and a DRC run of the whole deck all on the
machine at once, memory ran out (the killed runs held 6.1 and 6.9 GB). They
were started again alone in the same build folder, at commit a78ddb4,
and passed, each record check within 2% of ``runs/signoff.csv``::

   SIGNOFF PASS prase_che_l4: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS prase_che_l4_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release`` on the grade and its second stepping, in the same
build folder, also printed SIGNOFF PASS on each, so every level passes the
release bars. Release 1.2 is commit a78ddb4.

The project's own checks on the same build (the rest of ``make signoff``):
no unknown control output after reset, a shift through all five chains of
every level's routed netlist, hold shares of 0.55%, 0.57%, 0.87% and 0.87%,
the skew figures, the base ECO's frozen cells, the grade's spare reach
(every unit 50 or more spare gates within 100 um), the equivalence runs of
every level, the stepping testbench on both steppings' RTL, and the locked
testbench on the stepping with its one listed miss::

   listed miss: the ECO netlist against the patched RTL register by register is undecided (unmatched registers)
   second  RTL, stepping 2 expected: PASS
   first   RTL, stepping 1 expected: PASS
     listed miss: 2 mismatches, all at 0x01C

Not run in r16: the kit's extra DRC rules, which ran on the same GDS of the
grade and its stepping in r14 and r15, and the bad-input targets
(``make check-cases``), which are not part of ``make signoff``.

Never run more than two sign-off runs of the grade at once on this
machine: each took 6 to 7 GB, and five with a DRC run exhausted its 47 GB.
