# Prase-CHE

Prase-CHE is the expectation-maximization channel tracker of an LTE-M and
NB-IoT satellite gateway receiver. It takes one user's window of up to 2,048
resource elements, alternates M passes (least-squares channel per group,
offset and Doppler-rate fit) and E passes (derotation, soft posteriors)
over it, and sends 8-bit LLRs with the window's frequency offset, Doppler
rate and SNR to the decoder. It is one hard block in IHP SG13G2 at 120 MHz,
with two processing lanes, six SRAMs and an AHB-Lite control port, 43,842
cells at synthesis and 51,055 placed on a 3.26 mm2 die. The chip carries
four of them. A four-lane speed grade, `prase_che_l4`, builds the same RTL
with four lanes for the carriers' higher loads: one window per 4,770 cycles
against the two-lane block's 8,866, 60,609 cells at synthesis and 72,473
placed on a 3.78 mm2 die, 1,463 of them spare cells. Its second stepping,
`prase_che_l4_eco`, made in metal alone on those spares, sends a pilot
element's LLR pair as (0, 0), holds the drop count at 255 and adds a
`REVISION` register. The compact derivative, `prase_che_l4_compact`, is
the grade's cost-down die: the second stepping's function, taken as RTL,
on a 3.28 mm2 die at 60% utilization, 13.1% less die than the grade. The
six-lane grade, `prase_che_l6`, is the top speed grade: the second
stepping's function on six lanes, with a third sample bank per window and a
second posterior macro, one window per 3,581 cycles, 84,939 cells at
synthesis and 108,066 placed on a 5.48 mm2 die, at 76.1 mW on the
sustained workload (run r24).

![Routed layout of the base stepping, run r24](doc/images/prase_che_routed.png)

![Routed layout of the four-lane grade with its spare cells, run r24](doc/images/prase_che_l4_routed.png)

![Routed layout of the compact derivative, run r24](doc/images/prase_che_l4_compact_routed.png)

![Routed layout of the six-lane grade, run r24](doc/images/prase_che_l6_routed.png)

**The current layouts** (run r24) carry three mends of the RTL since
release 1.5: the reports of the windows that a fabric reset finds running
or loading are muted exactly, and no later window's drop in their place;
the fitted phase no longer counts the Doppler-rate term twice, which lost
the channel at high rates; and a `DESC` write that starts while the core is
in reset is refused (interface document, "Where requests meet";
specification, "Solve, in the gap"). The pop count's crossing is bounded to
three quarters of a core period. Every level was laid out again from its
new netlist at its frozen outline, and the second steppings were made again
on their new bases; the six-lane grade signs off after a slew ECO on its
routed layout. `signoff run --record` printed SIGNOFF PASS on all six
levels, with their figures in `runs/signoff.csv`, and the project's own
checks passed with their listed misses (`runs/r24-rtl-mends.rst`). No release has been made of this
state: releases 1.0 to 1.5 below carry the RTL before the mends, and their
layouts and the scripts that made them stay at their commits. Since run r24
the design's testbench has a twelfth run, `rate_bound`, which holds the
Doppler rate at the edge of its clamp; the RTL and the layouts are those of
run r24, whose sign-off ran the testbench before that run was added. The
function checks of every level's sign-off configuration pass with it (run
r25, `runs/r25-rate-bound.rst`).

**Release 1.5** is commit 5107623, with the six-lane grade's layout of run
r21 (power recovery, 77.5 mW) in place of release 1.4's. From a clean
checkout with an empty build folder, `make -j2 signoff` built all six
levels to GDS, the sign-off command printed SIGNOFF PASS on each, and the
project's own checks passed with their listed misses (run r22, 210
minutes). `make -j2 release` then ran `signoff run --release` on each
level, which printed SIGNOFF PASS on all six (107 minutes, exit 0). The
run was not stopped or resumed. The five other levels kept release 1.4's
netlists and routed layouts, byte for byte, and the six-lane grade's
netlist and routed layout are those of run r21.

    git checkout 5107623
    make -j2 signoff    # every level to GDS, sign-off of each, own checks
    make -j2 release    # signoff run --release on each level

Release 1.4 carries the six-lane grade's first layout (run r19, 114.6 mW)
and stays buildable as below.

**Release 1.4** is commit df755fe, with the six-lane grade as a sixth
level. From a clean checkout with an empty build folder, `make -j2 signoff`
built all six levels to GDS, the sign-off command printed SIGNOFF PASS on
each, and the project's own checks passed with their listed misses (run
r20, 183 minutes). `make -j2 release` then ran `signoff run --release` on each level, which printed SIGNOFF PASS on all six (119 minutes, exit 0). The run was not stopped or resumed. The five levels of release 1.3 kept their
netlists and routed layouts, byte for byte.

    git checkout df755fe
    make -j2 signoff    # every level to GDS, sign-off of each, own checks
    make -j2 release    # signoff run --release on each level

**Release 1.3** is commit 3bcb84e. From a clean checkout with an empty
build folder, `make -j2 signoff` built all five levels to GDS and the
sign-off command printed SIGNOFF PASS on the base stepping, the second
stepping, the four-lane grade, the grade's second stepping and the compact
derivative, the project's own checks passed with their two listed misses,
and `make -j2 release` ran `signoff run --release` on each level
(run r18), which printed SIGNOFF PASS on all five. The run was not
stopped or resumed. The four levels of release 1.2 kept their netlists and
routed layouts, byte for byte.

    git checkout 3bcb84e
    make -j2 signoff    # every level to GDS, sign-off of each, own checks
    make -j2 release    # signoff run --release on each level

**Release 1.2** is commit a78ddb4. The sign-off command printed SIGNOFF
PASS on the base stepping, the second stepping, the four-lane grade and the
grade's second stepping, the project's own checks passed with their listed
misses, and `signoff run --release` printed SIGNOFF PASS on each (run r16).
That run was resumed in its built folder, once after a fix of the make
rules and once after the machine ran out of memory, so it never showed the
release command whole from a clean checkout. At a78ddb4, `make -j2 signoff`
from a clean checkout stops in `levels`, where two sub-makes rewrite the
grade's stage keys at once. Plain `make signoff` runs one sub-make at a
time and has no such race. Release 1.3 fixes the rule.

    git checkout a78ddb4
    make signoff        # every level to GDS, sign-off of each, own checks
    make release        # signoff run --release on each level

**Release 1.1** is commit 9c47cbd (run r13), with the grade as it was
before its spare cells.

**Release 1.0** is commit 8b45c78. Both steppings are **signed off**: from
a clean checkout with an empty build folder, `make signoff` built both to
GDS and the sign-off command printed SIGNOFF PASS on each, with the
project's own checks passing (run r11), and `signoff run --release` printed
SIGNOFF PASS on each. The base stepping is the block as
the flow builds it from the frozen RTL. The second stepping is a scripted
hold and transition ECO on the routed base, with a hold uncertainty of
60 ps and a maximum transition of 0.8 ns, and keeps the outline, pins,
SRAMs, clock tree and every flop's place (`runs/r10-second-stepping.rst`).
The block is flat, so the sign-off command's timing is already flat timing.

To rebuild release 1.0, check out 8b45c78 and run the same two targets.

The outline is frozen at the one that 52% and 1.6:1 gave on the first
netlist: a die of 2,282.08 x 1,427.26 um and a core of 2,242.08 x 1,387.26
um (`doc/specification.rst`, "Floorplan"). The layout scripts give that
core, so that RTL changes keep the outline; every level does the same with
its own.

The four-lane grade `prase_che_l4` is **signed off** at its own limits,
those of the second stepping (60 ps hold uncertainty, 0.8 ns maximum
transition): `signoff run signoff/prase_che_l4.toml` printed SIGNOFF PASS
on its layout with spare cells (run r14), again in the release run r16 and
on its new layout of run r24, and the project's own checks pass on it. Its top module
`rtl/prase_che_l4.sv` shares the two-lane top's ports and body and sets
four lanes, so its netlist, LEF and GDS carry their own name. Its outline
is fixed: 52% and 1.6:1 on its scan-inserted netlist give a die of
**2,456.32 x 1,536.88 um** (3.775 mm2) and a core of 2,416.32 x 1,496.88 um
(`doc/specification.rst`, "Four-lane grade"). Its pins keep the two-lane
block's edges, order and spacing (`doc/integration.rst`, "Four-lane
grade"). It carries 77 islands of spare gates, 1.41% of its cell area,
placed from the data flow before global placement (`doc/specification.rst`,
"Spare cells"). The two-lane steppings have no spare cells: they were
signed off before the plan, and a later base revision would take them by
setting `spare_island` in `flow/prase_che/setup.tcl`, with a new layout and
sign-off.

The grade's second stepping `prase_che_l4_eco` is **signed off**: SIGNOFF
PASS in run r15, in the release run r16 and on the new grade in run r24. Its functional change is a
patch in `eco/` that make applies to copies of the RTL, the model and the
testbench. The ECO maps it onto 20 spare gates of the routed grade and
routes 63 nets again (run r24); no cell is added, removed, moved or resized, and the
outline, pins, feed points and clock tree are the grade's
(`runs/r15-grade-second-stepping.rst`, `doc/integration.rst`, "Second
stepping of the grade").

The compact derivative `prase_che_l4_compact` is **signed off** at the
grade's limits: `signoff run signoff/prase_che_l4_compact.toml` printed
SIGNOFF PASS on its layout (run r17) and on its new layout of run r24, and
the project's own checks pass on it, with equivalence of its routed netlist to the patched RTL, free and
register by register, and the spare reach per register. It departs from
the 52% rule of the steppings and the grade by design: 60% and 1.6:1 on its
scan-inserted netlist give a die of **2,291.68 x 1,431.04 um** (3.280 mm2)
and a core of 2,251.68 x 1,391.04 um, 495,583 um2 (13.1%) less than the
grade (`doc/specification.rst`, "Compact derivative"). It is synthesized
from the second stepping's patched RTL in its own folder, so `REVISION`
reads 1, and laid out by the grade's stages with its own settings
(`flow/prase_che_l4_compact/setup.tcl`, `make compact-TARGET`). Its pins
keep the grade's edges, order and spacing. Its views carry the file name
`prase_che_l4_compact`, and the cell in them is `prase_che_l4`
(`doc/integration.rst`, "Compact derivative"). Its 240 islands of spare
gates (run r24) stand where the placed registers need them, and every
register has 6 or more spare logic gates within 100 um.

The six-lane grade `prase_che_l6` is **signed off** at the grade's limits
with six lanes: `signoff run signoff/prase_che_l6.toml --record` printed
SIGNOFF PASS on its layout of run r24, as on the layouts of run r21
(release 1.5) and run r19 (release 1.4), with the frozen outline held by
the locked limits' goal. Since run r24 the signed-off layout is the routed
grade after a slew ECO, the two-lane block's ECO stage (`make l6-eco`,
`make l6-eco-gds`, `make l6-eco-handoff`): four inverters on long nets
across the middle row resized and nothing added; the legalization moved one
flip-flop beside them by a site. The project's own checks pass on it, with equivalence of its
routed netlist to the patched RTL, free and register by register, and the
spare reach per register. Run r21 cut its power on the sustained workload
from 114.6 to 77.5 mW, under the target of 103.1 mW (76.1 mW in run r24): 161 clock gates, 132
of them added where the breakdown by unit and the activity of the
sustained run showed registers clocked without use (lanes by pass kind, the
estimate unit's stages, the output stage, the writer, the accumulator), and
clock tree leaves of `buf_2` in place of `buf_8` (specification, "Power of
the six-lane grade"; `make power-breakdown`). Its top module
`rtl/prase_che_l6.sv` shares the ports and body, and the six-lane logic
(rows of six slots in three banks a window, two posterior macros, the
output's repacking into beats of four, and the estimate unit at one group a
cycle) sits behind `LANES` and the top's define of rows of six, so the
six-lane logic is absent from the other levels' netlists.
It is built from the second stepping's patched RTL, so `REVISION` reads 1.
Its outline is fixed at its first RTL freeze: 52% and 1.6:1 on its scan-inserted
netlist give a die of **2,960.80 x 1,850.62 um** (5.479 mm2) and a core of
2,920.80 x 1,810.62 um (`doc/specification.rst`, "Six-lane grade"). Its
nine SRAMs stand in three columns and three rows, and its pins keep the
grade's edges, order and spacing (`doc/integration.rst`, "Six-lane
grade"), except that the south pins moved 155.52 um east together when the
scan inputs joined their span. Its 351 islands of spare gates (run r24) stand
where the placed registers need them, 1.94% of the synthesized cell area,
and every register has 6 or more spare logic gates within 100 um. Full windows of every allocation meet
the six-lane budgets (`make s1-l6`). Five lanes build and pass the
testbench's function but miss their rate; see "What is closed and what is
open".

The six-lane grade beside the four-lane grade, from the sign-off runs of
run r24:

| Figure | Four-lane grade | Six-lane grade | Six-lane against four-lane |
|---|---|---|---|
| window spacing, full window | 4,770 cycles | 3,581 cycles | 1.33 times the throughput |
| latency, full window | 4,254 cycles | 3,065 cycles | -28.0% |
| die | 3,775,069 um2 | 5,479,316 um2 | +45.1% |
| cells at synthesis | 60,609 | 84,939 | +40.1% |
| cell area, routed | 1,153,089 um2 | 1,653,956 um2 | +43.4% |
| SRAMs | 6 | 9 | |
| power, sustained workload | 78.0 mW | 76.1 mW | -2.4% |
| energy per full window | 3.21 uJ | 2.38 uJ | -25.9% |
| setup slack, core clock | +0.850 ns | +0.713 ns | |
| hold slack | +0.069 ns | +0.078 ns | |

The six-lane grade's earlier layouts, for reference: 114.6 mW in run r19
(release 1.4) and 77.5 mW in run r21 (release 1.5), before the RTL mends.

Area recovered against the grade, from the sign-off runs of run r24:

| Figure | Four-lane grade | Compact derivative | Change |
|---|---|---|---|
| die | 3,775,069 um2 | 3,279,486 um2 | -13.1% |
| cell area, routed | 1,153,089 um2 | 1,170,811 um2 | +1.5% |
| wire length | 3.680 m | 3.653 m | -0.7% |
| power, sustained workload | 78.0 mW | 82.2 mW | +5.5% |
| setup slack, core clock | +0.850 ns | +0.778 ns | |
| hold slack | +0.069 ns | +0.063 ns | |

## Targets and results

Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and extracted parasitics, hold at the fast
corner (1.32 V, -40 C), both modes.

All figures are from the sign-off runs of run r24 on the current layouts,
with the project's own checks for the hold buffers, spare cells and skew.
The figures of the released layouts stand in the run records r11 to r22.

| Target | Limit | Base stepping | Second stepping | Four-lane grade | Grade, second stepping | Compact derivative | Six-lane grade |
|---|---|---|---|---|---|---|---|
| window spacing, full windows | 16384/LANES + 904 = 9,096 (two lanes), 5,000 (four), 3,635 (six) cycles | 8,866 (ratio 0.975) | the same netlist function | 4,770 (ratio 0.954) | 4,770 | 4,770 (the stepping's function) | 3,581 (ratio 0.985); narrow allocations within the budgets (`make s1-l6`) |
| window latency | 16384/LANES + 400 = 8,592 (two lanes), 4,496 (four), 3,131 (six) cycles | 7,839 (ratio 0.912) | the same | 4,254 (ratio 0.946) | 4,254 | 4,254 | 3,065 (ratio 0.979) |
| core clock setup | 8.333 ns, 250 ps uncertainty | +1.161 ns | +1.161 ns | +0.850 ns | +0.850 ns | +0.778 ns | +0.713 ns |
| AHB clock setup | 20 ns, 600 ps uncertainty | met | met | met | met | met | met |
| hold, both corners and modes | 40 ps (base), 60 ps (others) | +0.065 ns | +0.059 ns | +0.069 ns | +0.069 ns | +0.063 ns | +0.078 ns |
| maximum transition, slow corner | 1.2 ns (base), 0.8 ns (others) | 1.043 ns worst | 0.721 ns worst | 0.600 ns worst | 0.712 ns worst | 0.776 ns worst | 0.799 ns worst |
| hold buffers | under 10% of cell area | 0.56% (376 cells, 4,748 um2) | 0.61% (433 cells, 5,167 um2) | 0.69% (707 cells, 7,949 um2) | 0.69% | 1.22% (1,413 cells, 14,256 um2) | 2.31% (3,858 cells, 38,204 um2) |
| ECO budget | at most 1,000 cells added or resized, 3% moved (hold ECO); metal only (functional ECO) |  | 57 added, 6 resized, 0 moved |  | 0 added, removed, resized or moved; 20 spares used, 63 nets rerouted |  | slew ECO: 4 inverters resized, 12 nets rerouted, none added; legalization moved one flip-flop a site |
| spare cells | about 50 logic gates within 100 um of each unit's registers; for the derivative and the six-lane grade also 6 within 100 um of every register, and at most about 2% of cell area | none | none | 1,463 cells, 1.41% of cell area; 48 to 348 logic gates per unit (`make grade-spare-reach`, listed misses) | 1,135 gates left | 1,920 cells in 240 islands, 1.86% of the synthesized cell area; 6 or more logic gates within 100 um of every register | 2,808 cells in 351 islands, 1.94% of the synthesized cell area; 50 or more logic gates per unit, 6 or more within 100 um of every register |
| port budgets | in 3.3 ns, out 3.75 ns, AHB 10 ns | met, `sdc` passes | met | met | met | met | met |
| outline | 1.6:1, 52% (60% for the derivative), frozen | die 2,282.08 x 1,427.26 um, 54.2% routed | the same outline, 54.2% | die 2,456.32 x 1,536.88 um, 55.2% routed | the grade's outline, 55.2% | die 2,291.68 x 1,431.04 um, 64.3% routed | die 2,960.80 x 1,850.62 um, 55.7% routed; the locked goal holds the die area |
| layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and `routing` | the same | the same | the same | the same | the same |
| static IR drop | 3% per rail | 0.078% (0.94 mV) | 0.078% (0.94 mV) | 0.053% (0.63 mV) | 0.053% (0.63 mV) | 0.054% (0.65 mV) | 0.058% (0.70 mV) |
| power, sustained workload | six-lane grade at most 103.1 mW | 52.0 mW | 52.0 mW | 78.0 mW | 77.9 mW | 82.2 mW | 76.1 mW |
| clock skew at the registers, routed | about 150 ps | `core_clk` 0.109 ns slow, 0.054 ns fast; `hclk` 8 ps | the same tree | `core_clk` 0.122 ns slow, 0.046 ns fast; `hclk` 8 ps | the same tree | `core_clk` 0.157 ns slow, 0.051 ns fast; `hclk` 10 ps | `core_clk` 0.216 ns slow, 0.093 ns fast; `hclk` 25 ps |
| DRC, LVS | no marker | none (main rules) | none (main rules) | none (main rules) | none (main rules) | none (main rules) | none (main rules) |
| size | the grades' ceilings 116,800 and 176,000 | 43,842 at synthesis, 51,055 placed | 43,842 at synthesis, 51,112 placed | 60,609 at synthesis, 72,473 placed | 60,544 at the patched RTL's synthesis, 72,473 placed | 60,544 at synthesis, 73,397 placed | 84,939 at synthesis, 108,066 placed |

The sign-off configurations run the kit's main DRC rules alone
(`[decks] extra_rules = false`), as a release of this size does. The
released layouts passed a run with the extra rules as well: the base in
r09 (3,518 s), the second stepping in r10, and the four-lane grade with its
spare cells in r14 (5,886 s, on the same GDS as its sign-off), and the
grade's second stepping in r15 (6,725 s, on the GDS that signed off), and
the compact derivative in r17 (5,055 s, on the GDS that signed off), and
the six-lane grade in r19 (9,276 s, on the GDS that signed off) and again
on its new layout in r21 (6,462 s, on the GDS that signed off). The
density rules fail on a block without metal fill, which the chip adds, and
are for reference only (r09). The layouts of run r24 have not had that run.

`signoff/pending` holds five rows, all the project's own: the locked
testbench's `registers` run on the second stepping's function (the grade's
second stepping, the compact derivative and the six-lane grade), the
grade's spare reach per register and in logic gates beside the AHB slave,
the five-lane rate, the six-lane grade's clock skew at the registers, and
the proof of the six-lane grade's gated RTL against release 1.4's. Each is
explained under "What is closed and what is open".

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model and its cases, the whole RTL at full size, a
self-checking testbench of twelve runs (the locked ten, `report_mute` and
`rate_bound`) with coverage and mutants, the testbench's refusal of a
listed RTL fault (`make bench-faults`), constraints
for both modes, the flow from synthesis to GDS with its ECO stage and the
hand-off views of both steppings, and the project's own checks (no unknown
control output after reset, a scan shift through all five chains, hold-buffer
share, utilization, skew and insertion delay on routed parasitics, the ECO's
frozen cells and budget).

Closed for the four-lane grade: its top and testbench top, the locked
bench's ten runs at four lanes, coverage and mutants, its synthesis count by
unit, a review of its floorplan and clock plan (cases G1 to G7 in
`doc/design_review.rst`), its layout with the two-lane pin order, the
congestion map and channel demand at global route
(`doc/images/prase_che_l4_congestion.png`, `prase_che_l4_channels.txt`),
its sign-off, own checks and hand-off views. Its spare cells: the plan
from the data flow, their placement by query before global placement, the
reach check per unit with its bad inputs, a new layout and sign-off with
them, and the whole DRC deck with the extra rules on the GDS that signed
off.

Closed for the grade's second stepping: the three changes as patches to
copies of the RTL, model and testbench; its cases, which differ from the
locked ones only in pilot pairs; the patched testbench's twelve runs, a
testbench of its own (305 drops, `REVISION` on both steppings) seen to fail
on the other stepping's RTL; coverage and mutants with no new survivor; a
review of the spare plan and the change (cases E1 to E9); the metal-only
ECO as a scripted stage; its sign-off, own checks and hand-off views with
the ECO script, the patches and the list of spares used. The estimate unit
is broken down by sub-block in the specification ("Estimate unit by
sub-block", `make l4-estimate-breakdown`), with what a later revision
could recover. The register-by-register proof of its ECO netlist against
the patched RTL, undecided in release 1.2, passes since the reference
names its three registers that reset to 1 (`tools/README.rst`).

Closed for the compact derivative: its plan in the specification
("Compact derivative") with review cases C1 to C3 and an independent
review of the fixed plan on the routed layout (cases D1 to D6), its
synthesis from the patched RTL in its own folder, its layout with the
grade's pins, its spare islands from the registers' positions with the
reach check per register and its bad inputs, its sign-off and own checks,
hand-off views under their own file names, and the four released levels'
netlists and routed DEFs shown the same, byte for byte, after the flow's
changes (run r17).

Closed for the six-lane grade: its plan in the specification ("Six-lane
grade") with review cases S1 to S4 of the six-lane grade in
`doc/design_review.rst`; the six-lane RTL behind `LANES` (rows of six in
three banks a window, the writer's packing of three beats into two rows,
two posterior macros, the output's repacking with the port-bound last E
pass, and the estimate unit at one group a cycle); the patched testbench's
twelve runs at six lanes, the locked testbench with its listed miss, the
stepping testbench, coverage and mutants at six lanes; the S1 test of full
windows of 12, 6, 3 and 1 tones, seen to fail on a build that keeps the
grade's group rate; the trial synthesis by unit and its proof against the
patched RTL, free and register by register; the outline, floorplan and
layout with its sign-off, own checks, spare islands and hand-off views; and
the five other levels' netlists and routed DEFs shown the same, byte for
byte, after the RTL and flow changes (run r19).

Closed for the six-lane grade in run r21: the power breakdown by class,
unit, clock gate and SRAM (`make power-breakdown`, specification "Power of
the six-lane grade"), with the activity of the sustained run and a
recoverable figure for each item; 132 clock gates in the six-lane build
alone, each with bad builds that the S1 test refuses (`make
s1-l6-bad-power`), and clock tree leaves of `buf_2`, which took the grade
from 114.6 to 77.5 mW; the frozen outline held by the locked goal; the
input writer's crowding of the lane channel's west mouth (62.3% placed,
66.0% with growth); the scan inputs placed in the south span (case V2);
the sequencer's pass end on the last row with a testbench assertion (case
V5); the plan for the AHB slave, the crossings and the output stage,
changed with the trials that show it (case S4); an independent review of
the breakdown and the fixes (cases P1 to P18); the patched, locked,
first-stepping and stepping testbenches, S1 and the short S1 at six lanes,
coverage (99.1% and 96.9%) and mutants (93% and 75%) in the sign-off; the
routed netlist's equivalence to the RTL, free and register by register;
the other levels' synthesized netlists byte for byte as release 1.4's;
and release 1.5 (run r22), the clean run of all six levels with the
grade's new layout, with the five other levels' netlists and routed DEFs
byte for byte as release 1.4's.

Closed in run r24: the three RTL mends with a test of each that fails on
the unmended RTL (`make reset-faults`, `make rate-check`, the testbench's
`report_mute` run), the specification's numerics, the model and the cases
changed together for the rate term, the pop count's crossing bound, CI's
early sign-off of every level, a new layout of every level at its frozen
outline with its sign-off and own checks (the six-lane grade's after a
slew ECO on its routed layout), the second steppings made again on their
new bases (the two-lane hold and transition ECO, and the grade's
metal ECO re-derived on the new grade's netlist and proved equal to the
patched RTL), and the six-lane grade's worst placement bin, 65.7% placed
and 69.7% with the growth to routing (6.1%) counted, under the 70% aim.

Open:

- The six-lane grade's `core_clk` arrivals at the registers spread 0.216
  ns at the slow corner and 0.093 ns at the fast one (run r24; 0.217 ns in
  r21, 0.136 ns in r19), over the aim of about 150 ps, since each clock
  gate has a subtree of its own. The compact derivative's spread is 0.157
  ns, at the aim. Sign-off's clock checks pass; a tighter bound was not
  tried.
- The six-lane grade's worst transition at the slow corner is 0.799 ns,
  1 ps inside the 0.8 ns limit (run r24), at an inverter of the timing
  repair's buffering beside the east margin that the slew ECO's 10% margin
  left as it was.
- A core reset that falls during a `DESC` write's data phase, after the
  edge that sampled its address, can still be answered OKAY, and the
  descriptor is then lost with the core's queue; `REPUSH` tells the host
  to commit it again (interface document, "Where requests meet").
- The rate term's correction moves only the fitted polynomial's mean onto
  the fitted phases. Where the contributing groups are not symmetric about
  the window's middle, the offset still takes up some of the rate term.
  The rate test's windows decide every bit and read the SNR within 0.2 dB.
- `out_snr` can read low with no rate at all: a window at 21 dB and an
  amplitude of 900 read 14.2 dB with the other cases' `llr_shift`. The rate
  test's windows choose `llr_shift` so that this does not arise. The SNR's
  numerics are the specification's, unchanged by the mends, and the cause
  was not traced.
- The first-pass test writes its cases into the build folder at run time
  from its generator, and it is not a sign-off bench, so the sign-off still
  counts the grade's second stepping's energy mutant as a survivor
  (`tb/mutants.rst`).
- The whole DRC deck with the extra rules was not run on run r24's
  layouts; the sign-off runs the kit's main rules.
- The gated RTL is not proved equal to release 1.4's RTL (review case
  P13). `make l6-equiv-gated` compares the gated netlist with release
  1.4's six-lane RTL from a reset, with each SRAM compared at what it reads;
  in run r23 the checker found no difference but no relation between the
  designs' registers, and ended undecided within its hour (a listed miss).
  The testbenches compare every output, and the routed netlist is proved
  against the gated RTL. Mutant 90, in the gated CORDIC, survives and is
  argued equivalent at the ports in `tb/mutants.rst`; a proof of it ended
  undecided the same way (run r23).
- The sign-off's testbench can't carry the pass checker, since sign-off
  refuses a bench that binds into the design; the project's six-lane
  testbenches all carry it.
- Five lanes elaborate on the three-bank mapping and pass the testbench's
  function, but take a row in two cycles: the sustained run spaces windows
  6,147 cycles apart with a latency of 5,460, against the 4,181 and 4,177
  that five lanes would need (`make` has no five-lane target in CI; the
  testbench top is `tests/lanes/prase_che_lanes5_tb.sv`). The plan's
  realignment register, which would pack six slots into five lanes, is not
  built. Three lanes still run at the two-lane rate.
- The locked testbench, reading the stepping's cases, passes eleven of its
  twelve runs on the patched RTL. Its `registers` run expects the first
  stepping's ERROR at 0x01C and fails there, twice, by design of the
  stepping; `make bench-l4-eco-locked` accepts exactly that miss. The
  stepping signs off with a copy of the locked bench patched in that one
  expectation and in the folder of its cases (`eco/prase_che_l4_eco_bench.patch`).
  The locked testbench's runs on the ECO netlist were not made; the
  sign-off's gate simulation ran the patched testbench on it. The compact
  derivative has the same RTL and the same miss, and signs off the same
  way, and so does the six-lane grade (`make bench-l6-locked`).
- The grade's spare plan is weak per register: 5,447 registers have fewer
  than one island's 12 logic gates within 100 um (lane 3's `decision_llr`
  group lies 166 um from the nearest island), and the AHB slave reaches 48
  logic gates plus 12 buffers, under the aim of about 50 logic gates. `make
  grade-spare-reach` fails for exactly these and prints them as listed
  misses (review cases E1 and E2). The compact derivative places its
  islands from the registers' positions and meets both aims.
- In the compact derivative about 35 wires from the input writer's and the
  sequencer's cells in the estimate channel's west end pass bank 2 in the
  die's west margin on Metal4, with 2 of the router's kept tracks left
  there, and the worst 40 um bin of its placement comes to 70.4% with the
  growth to routing counted. It routes with no overflow and no violation;
  a later layout would keep those cells south of the middle row (review
  cases C1 and D1). Regions for the units were tried and fail legalization,
  since the placer keeps every other cell out of a region.
- No spare flip-flop is placed; a fix that needs a new register costs a
  change of the base layers (specification, "Spare cells").
- The two-lane steppings have no spare cells.

- The static IR figure is the block's own drop from the chip's feed points,
  with ideal supplies there; the chip grid's drop between its pads and the
  block is not in it.
- The slow and fast SPEF of the hand-off are one extraction (the kit's
  extraction rules hold one model); the sign-off scales capacitance by 1.12
  and 0.88 for its corners.
- Three lanes run at the two-lane rate (`make bench-lanes3` fails the
  three-lane limits).
- The fast corner takes the cells at -40 C and the SRAMs at -55 C, the
  kit's only fast SRAM view.
- The `hclk` tree's root stays at its registers' centre, east of the spine's
  north segment, not beside the pin; the specification gives the figures.
  The alternative was not built.
- The sign-off's rtl check rests on random cycles for 385 of 21,652
  compare points (the lanes' products), and for 819 of 27,682 in the
  four-lane grade. The equivalence checker proves the synthesized, the
  placed and the ECO netlists against the RTL with registers free, where
  an unknown value of the RTL may take any value (`make equiv`,
  `make eco-checks`, and CI for the placed one). `make equiv-rtl` also
  pairs every register of the synthesized, the routed base and the routed
  ECO netlists, of the grade's routed netlist, of its second stepping's ECO
  netlist and of the compact derivative's routed netlist, one to one with a
  register of the RTL, and proved them equal register by register (mode
  strict). Its reference first loses the 106 register bits that no output
  reads and stores the three registers that reset to 1 inverted, as
  synthesis does; `tools/README.rst` gives the details. Four of its five
  bad inputs end undecided rather than as a difference, and are listed
  there as misses.
- The grade's seven surviving mutants are argued in `tb/mutants.rst`, by
  reasoning and simulation of the locked bench's runs, not by proof. At six
  lanes the draw leaves six of them and a new one, the iteration count's
  reset, argued there to change no output.
- In the grade only the posterior and channel stores' clocks are hung
  early; a leaf may move only 150 um up the tree, and the four banks found
  no net within that reach. Their reads and the hold at their inputs
  close without the lead (specification, "Floorplan of the grade").

## Running it

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's function checks (testbench, coverage and
mutants), the testbench's refusal of the listed RTL faults (`make
bench-faults`), the rate test judged against the channel (`make rate-check`),
the reset checks at the AHB port (`make reset-faults`) and the first-pass
test (`make first-pass-check`); the flow through global placement with its
own checks, the equivalence proof of the placed netlist against the RTL,
and the early sign-off of the placed design for the base and its second
stepping; the four-lane grade's testbench through the sign-off command
with its synthesis count by unit, the stepping testbench on both of the
grade's steppings, and the grade's placement with its floorplan checks and
early sign-off; the compact derivative through placement with its
floorplan checks and early sign-off, and the early sign-off of the grade's
second stepping on its synthesized netlist; and the six-lane grade's
testbench through the sign-off command, its locked testbench and S1 test,
and its placement with the floorplan checks and early sign-off. The parts
run two at a time. Other targets: `make model` (reference model and cases),
`make bench` (the testbench alone), `make synth`, `make place`,
`make layout-images`, `make routed-image`, `make gds handoff` (GDS,
netlist, SPEF, LEF, Liberty at each corner and SDC by mode in
`build/prase_che/handoff/`, with a `MANIFEST` of checksums),
`make eco eco-gds eco-handoff` (the second stepping and its views in
`build/prase_che_eco/handoff/`, with the ECO script and its inputs),
`make power-sources` (the feed points of the chip's grid), `make checks`
and `make eco-checks` (the project's own checks on each stepping),
`make check-cases` (their bad inputs), `make signoff` (every level to
GDS, the sign-off command on each and the project's own checks; with `-j2`
two sign-off runs go side by side) and `make release`. The grade's second
stepping: `make stepping-inputs` (patched RTL, model, testbench and
cases), `make l4-eco l4-eco-gds l4-eco-handoff` (its ECO, GDS and views in
`build/prase_che_l4_eco/handoff/`), `make l4-eco-checks`,
`make bench-l4-eco`, `make bench-l4-eco-locked`, `make stepping-bench` and
`make stepping-cases-diff`; `make l4-spare-reach` on the grade. Any target runs on the four-lane grade as `make l4-TARGET`
(`make l4-gds`, `make l4-handoff`, `make l4-grade-checks`,
`make l4-global-route-figures`, `make bench-l4`), in `build/prase_che_l4`,
on the compact derivative as `make compact-TARGET` (`make compact-gds`,
`make compact-handoff`, `make compact-checks`, `make compact-unit-zones`),
in `build/prase_che_l4_compact`, and on the six-lane grade as
`make l6-TARGET` (`make l6-gds`, `make l6-handoff`, `make l6-checks`), in
`build/prase_che_l6`, with its signed-off layout and views after the slew
ECO in `build/prase_che_l6_eco` (`make l6-eco-gds l6-eco-handoff`). The six-lane testbenches: `make bench-l6`,
`make bench-l6-locked`, `make bench-l6-first` (the locked testbench on the
unpatched RTL), `make stepping-bench-l6`, `make s1-l6`, `make s1-l6-short`
(windows with short last groups), `make s1-l6-bad`, `make s1-l6-bad-pass`
(the pass checker on a sequencer that leaves a pass early) and `make
s1-l6-bad-power` (34 bad builds of the power clock gates). The power of a
sign-off run by class, unit, clock gate and SRAM: `make power-breakdown
POWER_WINDOWS=5 POWER_OUT=FILE` (on `build/signoff/prase_che_l6` by
default), with its bad inputs in `make power-breakdown-cases`.

Each layout stage rebuilds when the content of its inputs changes, and the
thread count is one of them, since a layout repeats exactly only at a fixed
count: a make call with another `THREADS` than the default 8 rebuilds every
stage.

The project needs the installed tools: the sign-off command `signoff`
(read `signoff help`), the four tools listed in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, Verilator,
Python 3, ImageMagick and the IHP SG13G2 kit under `$PDK_ROOT`.
Everything that names those four tools lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; tops `prase_che`, `prase_che_l4` and `prase_che_l6` over the shared `prase_che_ports.svh` and `prase_che_body.svh` |
| `designs/` | the design files of the four-lane grade, of its second stepping, which the compact derivative shares, and of the six-lane grade |
| `tb/` | the top-level testbench, with a top for each lane count |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and the flow checks' bad inputs |
| `tests/` | the own checks' testbenches: unknowns after reset, scan shift, three and five lanes, the grade's stepping, the six-lane S1 test |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | floorplan, grid, placement, scan, spare cells, clock, routing, ECO and hand-off scripts, and the layout checks; `flow/prase_che_l4/` the grade's settings and its functional ECO; `flow/prase_che_l4_compact/` the compact derivative's settings; `flow/prase_che_l6/` the six-lane grade's |
| `eco/` | the constraints that the second stepping adds; the grade's second stepping as patches to the RTL, model and testbench, its make rules and case comparison |
| `tools/` | the tools' commands and versions |
| `signoff/` | sign-off configurations of both steppings, the grade, its second stepping, the compact derivative and the six-lane grade, locked limits, feed points and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs that decided something |
