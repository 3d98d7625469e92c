# Prase-CHE

Prase-CHE is the expectation-maximization channel tracker of an LTE-M and
NB-IoT satellite gateway receiver. It takes one user's window of up to 2,048
resource elements, alternates M passes (least-squares channel per group,
offset and Doppler-rate fit) and E passes (derotation, soft posteriors)
over it, and sends 8-bit LLRs with the window's frequency offset, Doppler
rate and SNR to the decoder. It is one hard block in IHP SG13G2 at 120 MHz,
with two processing lanes, six SRAMs and an AHB-Lite control port, 43,520
cells at synthesis and 50,983 placed on a 3.26 mm2 die. The chip carries
four of them. A four-lane speed grade, `prase_che_l4`, builds the same RTL
with four lanes for the carriers' higher loads: one window per 4,770 cycles
against the two-lane block's 8,866, 60,186 cells at synthesis and 73,444
placed on a 3.78 mm2 die, 1,463 of them spare cells. Its second stepping,
`prase_che_l4_eco`, made in metal alone on those spares, sends a pilot
element's LLR pair as (0, 0), holds the drop count at 255 and adds a
`REVISION` register. The compact derivative, `prase_che_l4_compact`, is
the grade's cost-down die: the second stepping's function, taken as RTL,
on a 3.28 mm2 die at 60% utilization, 13.1% less die than the grade. The
six-lane grade, `prase_che_l6`, is the top speed grade: the second
stepping's function on six lanes, with a third sample bank per window and a
second posterior macro, one window per 3,581 cycles, 84,853 cells at
synthesis and 107,190 placed on a 5.48 mm2 die, at 77.5 mW on the
sustained workload since its power recovery (run r21).

![Routed layout of the base stepping, run r09](doc/images/prase_che_routed.png)

![Routed layout of the four-lane grade with its spare cells, run r14](doc/images/prase_che_l4_routed.png)

![Routed layout of the compact derivative, run r17](doc/images/prase_che_l4_compact_routed.png)

![Routed layout of the six-lane grade after its power recovery, run r21](doc/images/prase_che_l6_routed.png)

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

The RTL is frozen, and so is the outline that 52% and 1.6:1 give on the
frozen netlist: a die of 2,282.08 x 1,427.26 um and a core of
2,242.08 x 1,387.26 um (`doc/specification.rst`, "Floorplan").

The four-lane grade `prase_che_l4` is **signed off** at its own limits,
those of the second stepping (60 ps hold uncertainty, 0.8 ns maximum
transition): `signoff run signoff/prase_che_l4.toml` printed SIGNOFF PASS
on its layout with spare cells (run r14) and again in the release run r16,
and the project's own checks pass on it. Its top module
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
PASS in run r15 and in the release run r16. Its functional change is a
patch in `eco/` that make applies to copies of the RTL, the model and the
testbench. The ECO maps it onto 19 spare gates of the routed grade and
routes 62 nets again; no cell is added, removed, moved or resized, and the
outline, pins, feed points and clock tree are the grade's
(`runs/r15-grade-second-stepping.rst`, `doc/integration.rst`, "Second
stepping of the grade").

The compact derivative `prase_che_l4_compact` is **signed off** at the
grade's limits: `signoff run signoff/prase_che_l4_compact.toml` printed
SIGNOFF PASS on its layout (run r17), and the project's own checks pass on
it, with equivalence of its routed netlist to the patched RTL, free and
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
(`doc/integration.rst`, "Compact derivative"). Its 238 islands of spare
gates stand where the placed registers need them, and every register has
6 or more spare logic gates within 100 um.

The six-lane grade `prase_che_l6` is **signed off** at the grade's limits
with six lanes: `signoff run signoff/prase_che_l6.toml --record` printed
SIGNOFF PASS on its layout of run r21 at commit 4364306 and again in the
release run r22 (release 1.5; release 1.4's layout, run r19, passed too), with the frozen outline held by the locked
limits' goal. The project's own checks pass on it, with equivalence of its
routed netlist to the patched RTL, free and register by register, and the
spare reach per register. Run r21 cut its power on the sustained workload
from 114.6 to 77.5 mW, under the target of 103.1 mW: 161 clock gates, 132
of them added where the breakdown by unit and the activity of the
sustained run showed registers clocked without use (lanes by pass kind, the
estimate unit's stages, the output stage, the writer, the accumulator), and
clock tree leaves of `buf_2` in place of `buf_8` (specification, "Power of
the six-lane grade"; `make power-breakdown`). Its top module
`rtl/prase_che_l6.sv` shares the ports and body, and the six-lane logic
(rows of six slots in three banks a window, two posterior macros, the
output's repacking into beats of four, and the estimate unit at one group a
cycle) sits behind `LANES` and the top's define of rows of six, so the
five other levels keep their netlists and routed layouts, byte for byte.
It is built from the second stepping's patched RTL, so `REVISION` reads 1.
Its outline is fixed at its RTL freeze: 52% and 1.6:1 on its scan-inserted
netlist give a die of **2,960.80 x 1,850.62 um** (5.479 mm2) and a core of
2,920.80 x 1,810.62 um (`doc/specification.rst`, "Six-lane grade"). Its
nine SRAMs stand in three columns and three rows, and its pins keep the
grade's edges, order and spacing (`doc/integration.rst`, "Six-lane
grade"), except that the south pins moved 155.52 um east together when the
scan inputs joined their span. Its 349 islands of spare gates stand where
the placed registers need them, 1.93% of the synthesized cell area, and
every register has 6 or more spare logic gates within 100 um. Full windows of every allocation meet
the six-lane budgets (`make s1-l6`). Five lanes build and pass the
testbench's function but miss their rate; see "What is closed and what is
open".

The six-lane grade beside the four-lane grade, from the sign-off runs r14,
r19 (release 1.4) and r21 (commit 4364306, release 1.5):

| Figure | Four-lane grade | Six-lane grade, r19 | Six-lane grade, r21 | r21 against the four-lane grade |
|---|---|---|---|---|
| window spacing, full window | 4,770 cycles | 3,581 cycles | 3,581 cycles | 1.33 times the throughput |
| latency, full window | 4,254 cycles | 3,065 cycles | 3,065 cycles | -28% |
| die | 3,775,069 um2 | 5,479,316 um2 | 5,479,316 um2 | +45.1% |
| cells at synthesis | 60,186 | 85,395 | 84,853 | +41.0% |
| cell area, routed | 1,155,256 um2 | 1,661,796 um2 | 1,647,894 um2 | +42.6% |
| SRAMs | 6 | 9 | 9 | |
| power, sustained workload | 77.7 mW | 114.6 mW | 77.5 mW | -0.2% |
| energy per full window | 3.09 uJ | 3.42 uJ | 2.31 uJ | -25% |
| setup slack, core clock | +0.748 ns | +0.723 ns | +0.785 ns | |
| hold slack | +0.070 ns | +0.120 ns | +0.108 ns | |

Area recovered against the grade, from the sign-off runs r14 and r17:

| Figure | Four-lane grade | Compact derivative | Change |
|---|---|---|---|
| die | 3,775,069 um2 | 3,279,486 um2 | -13.1% |
| cell area, routed | 1,155,256 um2 | 1,167,233 um2 | +1.0% |
| wire length | 3.720 m | 3.711 m | -0.2% |
| power, sustained workload | 77.7 mW | 80.2 mW | +3.2% |
| setup slack, core clock | +0.748 ns | +0.790 ns | |
| hold slack | +0.070 ns | +0.073 ns | |

## Targets and results

Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and extracted parasitics, hold at the fast
corner (1.32 V, -40 C), both modes.

The two steppings' figures are from run r11 (release 1.0), the grade's
from run r14 and its second stepping's from run r15, all signed off again
in the release run r16, and the compact derivative's from run r17.

| Target | Limit | Base stepping | Second stepping | Four-lane grade | Grade, second stepping | Compact derivative | Six-lane grade | Run |
|---|---|---|---|---|---|---|---|---|
| window spacing, full windows | 16384/LANES + 904 = 9,096 (two lanes), 5,000 (four), 3,635 (six) cycles | 8,866 (ratio 0.975) | the same netlist function | 4,770 (ratio 0.954) | 4,770 | 4,770 (the stepping's function) | 3,581 (ratio 0.985); narrow allocations at most 2,977 (`make s1-l6`, r21) | testbench `sustained`, r11, r14, r15, r17, r19, r21 |
| window latency | 16384/LANES + 400 = 8,592 (two lanes), 4,496 (four), 3,131 (six) cycles | 7,839 (ratio 0.912) | the same | 4,254 (ratio 0.946) | 4,254 | 4,254 | 3,065 (ratio 0.979); narrow at most 2,465 | testbench `sustained`, r11, r14, r15, r17, r19, r21 |
| core clock setup | 8.333 ns, 250 ps uncertainty | +1.110 ns | +1.110 ns | +0.748 ns | +0.748 ns | +0.790 ns | +0.785 ns (r21; +0.723 ns in r19) | r11, r14, r15, r17, r19, r21 |
| AHB clock setup | 20 ns, 600 ps uncertainty | met | met | met | met | met | met | r11, r14, r15, r17, r19, r21 |
| hold, both corners and modes | 40 ps (base), 60 ps (others) | +0.041 ns | +0.070 ns | +0.070 ns | +0.071 ns | +0.073 ns | +0.108 ns (r21; +0.120 ns in r19) | r11, r14, r15, r17, r19, r21 |
| maximum transition | 1.2 ns (base), 0.8 ns (others) | 1.030 ns worst | 0.753 ns worst | 0.591 ns worst | 0.591 ns worst | 0.578 ns worst | 0.799 ns worst, at the scan enable's tree (r21; 0.710 ns in r19) | r11, r14, r15, r17, r19, r21 |
| hold buffers | under 10% of cell area | 0.55% (377 cells, 4,625 um2) | 0.57% (408 cells, 4,855 um2) | 0.87% (890 cells, 9,999 um2) | 0.87% | 1.69% (1,966 cells, 19,695 um2) | 1.99% (3,324 cells, 32,759 um2) (r21; 1.68% in r19) | r11, r14, r15, r17, r19, r21, `make checks eco-checks l4-grade-checks l4-eco-checks compact-checks l6-checks` |
| ECO budget | at most 1,000 cells added or resized, 3% moved (hold ECO); metal only (functional ECO) | | 32 added, 6 resized, 0 moved | | 0 added, removed, resized or moved; 19 spares used, 62 nets rerouted |  |   | r11, r15, r19 |
| spare cells | about 50 logic gates within 100 um of each unit's registers; for the derivative also spare logic gates within 100 um of every register, and at most about 2% of cell area | none | none | 1,463 cells, 1.41% of cell area; 48 to 420 logic gates per unit | 1,136 gates left | 1,904 cells in 238 islands, 1.85% of the synthesized cell area; 61 to 612 logic gates per unit, 6 or more within 100 um of every register | 2,792 cells in 349 islands, 1.93% of the synthesized cell area; 60 or more logic gates per unit, 6 or more within 100 um of every register (r21) | r14, r17, r19, r21, `make grade-spare-reach compact-spare-reach l6-spare-reach` |
| port budgets | in 3.3 ns, out 3.75 ns, AHB 10 ns | met, `sdc` passes | met | met | met | met | met | r11, r14, r15, r17, r19, r21 |
| outline | 1.6:1, 52% (60% for the derivative) | die 1.599:1, 51.96% at the floorplan, 54.3% routed | the same outline, 54.3% | die 1.598:1, 51.95% at the floorplan, 55.3% routed | the grade's outline, 55.3% | die 1.601:1, 60.06% at the floorplan (the derivative's rule), 64.2% routed | die 1.600:1, 52.00% at the floorplan in r19, the frozen outline given since (51.89% in r21), 55.6% routed; the locked goal holds the die area (r21) | r11, r14, r15, r17, r19, r21 |
| layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and `routing` | the same | the same | the same | the same | the same | r11, r14, r15, r17, r19, r21 |
| static IR drop | 3% per rail | 0.055% (0.66 mV) at the chip's 442 feed points | 0.055% | 0.046% (0.55 mV) at the chip's 544 feed points | 0.046% | 0.066% (0.79 mV) at the chip's 450 feed points | 0.053% (0.64 mV) at the chip's 770 feed points (r21) | r11, r14, r15, r17, r19, r21 |
| power, sustained workload | | 54.5 mW | 54.5 mW | 77.7 mW | 77.6 mW | 80.2 mW | 77.5 mW (r21), target at most 103.1 mW; 114.6 mW in r19 | r11, r14, r15, r17, r19, r21 |
| clock skew at the registers, routed | about 150 ps | `core_clk` 0.129 ns slow, 0.059 ns fast; `hclk` 12 ps | the same tree | `core_clk` 0.129 ns slow, 0.047 ns fast; `hclk` 7 ps | the same tree | `core_clk` 0.120 ns slow, 0.048 ns fast; `hclk` 14 ps | `core_clk` 0.217 ns slow, 0.076 ns fast; `hclk` 45 ps (r21; 0.136 and 0.058 ns in r19) | r11, r14, r17, r19, r21, `make checks compact-checks l6-checks` |
| DRC, LVS | no marker | none (main rules in r11; main and extra rules in r09) | none (main rules in r11; main and extra rules in r10) | none (main and extra rules in r14, on the GDS that signed off) | none (main and extra rules in r15) | none (main and extra rules in r17, on the GDS that signed off) | none (main and extra rules in r21, on the GDS that signed off; also in r19) | r09 to r15, r17, r19, r21 |
| size | planned size corrected to the trial synthesis; the grades' ceilings 116,800 and 176,000 | 43,520 cells (`doc/specification.rst`, "Lanes") | 43,520 at synthesis, 51,015 placed | 60,186 at synthesis, 73,444 placed | 60,214 at the patched RTL's synthesis, 73,444 placed | 60,214 at synthesis, 73,586 placed | 84,853 at synthesis, 107,190 placed (ceiling 176,000) (r21) | r02, r11, r14, r15, r17, r19, r21 |

The sign-off configurations run the kit's main DRC rules alone
(`[decks] extra_rules = false`), as a release of this size does. The
final databases passed a run with the extra rules as well: the base in
r09 (3,518 s), the second stepping in r10, and the four-lane grade with its
spare cells in r14 (5,886 s, on the same GDS as its sign-off), and the
grade's second stepping in r15 (6,725 s, on the GDS that signed off), and
the compact derivative in r17 (5,055 s, on the GDS that signed off), and
the six-lane grade in r19 (9,276 s, on the GDS that signed off) and again
on its new layout in r21 (6,462 s, on the GDS that signed off). The
density rules fail on a block without metal fill, which the chip adds, and
are for reference only (r09).

`signoff/pending` holds five rows, all the project's own: the locked
testbench's `registers` run on the second stepping's function (the grade's
second stepping, the compact derivative and the six-lane grade), the
grade's spare reach per register and in logic gates beside the AHB slave,
the six-lane grade's worst placement bin, the five-lane rate, and the
six-lane grade's clock skew at the registers. Each is explained under "What
is closed and what is open".

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model and its cases, the whole RTL at full size, a
self-checking testbench of ten runs with coverage and mutants, constraints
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
locked ones only in pilot pairs; the patched testbench's ten runs, a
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
ten runs at six lanes, the locked testbench with its listed miss, the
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

Open:

- The six-lane grade's worst 40 um placement bin is 68.3%, in the estimate
  channel below the channel store, 72.3% with the growth to routing
  (5.89%) counted, over the 70% aim. Padding the estimate unit as well
  brought it to 65.0% there, but to 66.8% in the lanes, and broke four
  limits after routing; a placer density of 0.50 costs the lanes' setup
  slack; and a placer run on to a lower density overflow (0.07, 0.05) left
  the worst bin at 67.1% and 68.3% (run r23). The lane centre's worst bin,
  67.1%, passes 70% with growth too. The layout routes with no violation.
- The six-lane grade's `core_clk` arrivals at the registers spread 0.217
  ns at the slow corner (0.136 ns in r19), over the aim of about 150 ps,
  since each new clock gate has a subtree of its own. Sign-off's clock
  checks pass and setup slack rose to +0.785 ns; a tighter bound was not
  tried.
- The six-lane grade's worst transition is 0.799 ns at the scan enable's
  tree, 1 ps inside the 0.8 ns limit at the slow corner.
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
- The locked testbench, reading the stepping's cases, passes nine of its
  ten runs on the patched RTL. Its `registers` run expects the first
  stepping's ERROR at 0x01C and fails there, twice, by design of the
  stepping; `make bench-l4-eco-locked` accepts exactly that miss. The
  stepping signs off with a copy of the locked bench patched in that one
  expectation and in the folder of its cases (`eco/prase_che_l4_eco_bench.patch`).
  The locked testbench's runs on the ECO netlist were not made; the
  sign-off's gate simulation ran the patched testbench on it. The compact
  derivative has the same RTL and the same miss, and signs off the same
  way, and so does the six-lane grade (`make bench-l6-locked`).
- The grade's spare plan is weak per register: 5,444 registers have fewer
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
mutants), the
flow through global placement with its own checks, the equivalence proof of
the placed netlist against the RTL, the early sign-off of the placed
design, the four-lane grade's testbench through the sign-off command
with its synthesis count by unit, the stepping testbench on both of the
grade's steppings, the compact derivative through placement with its
floorplan checks and early sign-off, and the six-lane grade's testbench
through the sign-off command, its locked testbench and S1 test, and its
placement with the floorplan checks and early sign-off. The parts run two
at a time. Other targets: `make model` (reference model and cases),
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
`build/prase_che_l6`. The six-lane testbenches: `make bench-l6`,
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
