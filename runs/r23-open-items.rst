r23: three open items of the six-lane grade, tried beside release 1.5
=====================================================================

While release 1.5 ran (run r22), three of the six-lane grade's open items
were tried again on run r21's build: the equivalence of the gated RTL with
release 1.4's RTL (review case P13), a proof of mutant 90, and a third
attempt at the worst placement bin. None of them changes the grade's
layout or any level's netlist. All three stay open; this record gives what
was run and what each gave.

Gated RTL against release 1.4's RTL (case P13)
----------------------------------------------

The claim is that the 132 clock gates of run r21 change no value that
leaves the block. The reference is release 1.4's six-lane RTL (commit
df755fe, patched to the second stepping as that commit's makefile does);
the candidate is run r21's synthesized netlist of the gated RTL, which
``make l6-equiv`` proves equal to the gated RTL. Registers are free, with
``scan_en`` and ``test_mode`` held at 0, on four threads, with a budget of
an hour.

.. list-table::
   :header-rows: 1

   * - Job
     - Setting
     - Verdict
   * - a
     - from any power-up of the candidate (the mode of ``make l6-equiv``)
     - undecided (exit 2) in 9 minutes: the designs differ from some
       power-up, but no difference was found after a reset
   * - b
     - from a reset of both clock domains held for eight cycles
     - different (exit 1) in 15 minutes, at the channel store's
       ``A_DIN[32]`` in frame 908
   * - c
     - b, with each SRAM behind its read pins (``tools/sram_read_pins.py``)
     - undecided (exit 2) in 49 minutes: no difference found, and no
       relation between the two designs' registers found within the
       budget (2,913 s)
   * - d
     - c, with the kit's clock gates read as enables
     - undecided (exit 2) in 48 minutes, the same way (2,855 s)
   * - e
     - c, with the reference's registers cut into bits and named as
       synthesis names them (``make l6-equiv-gated``)
     - undecided (exit 2) in 51 minutes, the same way (2,992 s); 16,213
       registers without a partner

Job b's trace shows ``chan_wr_en`` low in every frame up to the
difference: the gated design holds the channel store's write data in
cycles that don't write, where release 1.4's RTL reloads it. The memory
reads its data pins only in a cycle that writes, so this is no difference
in what the block stores or sends, but the checker compares a macro at its
pins in every cycle. ``tools/sram_read_pins.py`` therefore puts each of the
nine SRAMs, in both designs, behind a wrapper of the kit's AND and OR cells
that passes on only what the memory reads: its address in a cycle that
reads or writes, its data and bit mask in a cycle that writes. With that,
jobs c and d found no difference, but neither could prove the two designs
equal: about 16,000 registers found no partner, and the checker found no
relation between the designs' states that holds from cycle to cycle.

``make l6-equiv-gated`` is job e, which builds both inputs from committed
files and fails while the check ends undecided: a listed miss. ``make
l6-equiv-gated-cases`` runs its bad inputs: the wrapper refused a netlist
with eight memories and one wrapped twice, and the same job without the
wrappers ended different (exit 1) at the channel store's ``A_DIN[32]`` in
frame 908, in 25 minutes, as the target requires.

Mutant 90 against the gated RTL
-------------------------------

Mutant 90 of the sign-off's draw holds stage 2's ``held_valid`` of the
full-rate CORDIC at 1 (``tb/mutants.rst``). For a proof at the ports, a
copy of run r21's synthesized netlist was edited by hand: the output of the
register ``g_full.g_stage[2].held_valid`` in ``prase_cordic_vector`` was cut
from its net, which was tied to 1. The job compared it with the gated RTL
from a reset of both domains, registers free, SRAMs compared at their pins.
It ended undecided (exit 2) after 43 minutes: no difference was found, and
no relation between the registers was found within the budget (2,591 s).
The mutant stays argued equivalent, not proved, as the sign-off's own proof
left it.

Worst placement bin, third attempt
----------------------------------

The grade's worst 40 um bin after placement is 68.3% (run r21), in the
estimate channel below the channel store. Earlier attempts were a site of
padding on the estimate unit (65.0% there, 66.8% in the lanes, four limits
broken after routing) and a placer density of 0.50 (the lanes' setup
slack). The bins show that the peaks are not one crowded place: in run
r21's placement the estimate channel's mean is 38.0% against a worst of
68.3%, and the lane centre's worst, 67.1%, also passes 70% once the growth
to routing (5.89%) is counted (71.1%). The placer stops at a density
overflow of 0.10 by default, so the third attempt let it run on to a lower
overflow, with the same target density of 0.55 and every other setting of
run r21, from floorplan to placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - Final overflow
     - Worst bin
     - Where
     - Worst placed slack, ns
   * - run r21
     - 0.099
     - 68.3%
     - estimate channel (1340, 1620)
     - -2.049
   * - overflow 0.07
     - 0.070
     - 67.1%
     - lane east (2220, 940)
     - -2.085
   * - overflow 0.05
     - 0.050
     - 68.3%
     - estimate channel (1540, 1180)
     - -2.127

The worst placed slack is the core reset synchronizer's recovery path
before the clock tree, which the later repairs close. A lower overflow
moves the peaks but leaves them at 67% to 68%; none reaches the 66.1% that
meets 70% with the growth counted. The trials were placements alone (scratch
copies of the placement script with ``-overflow`` given); none was routed.
With three different attempts made, the item stays open with its best
figure, 68.3% (72.3% with growth).
