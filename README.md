# Prase-CHE

Prase-CHE is the expectation-maximization channel tracker of an LTE-M and
NB-IoT satellite gateway receiver. It takes one user's window of up to 2,048
resource elements, alternates M passes (least-squares channel per group,
offset and Doppler-rate fit) and E passes (derotation, soft posteriors)
over it, and sends 8-bit LLRs with the window's frequency offset, Doppler
rate and SNR to the decoder. It is one hard block in IHP SG13G2 at 120 MHz,
with two processing lanes, six SRAMs and an AHB-Lite control port, 43,520
cells at synthesis and 50,983 placed on a 3.26 mm2 die. The chip carries
four of them.

![Routed layout of the base stepping, run r09](doc/images/prase_che_routed.png)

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

To rebuild the release:

    git checkout 8b45c78
    make signoff        # both steppings to GDS, sign-off of each, own checks
    make release        # signoff run --release on each stepping

The RTL is frozen, and so is the outline that 52% and 1.6:1 give on the
frozen netlist: a die of 2,282.08 x 1,427.26 um and a core of
2,242.08 x 1,387.26 um (`doc/specification.rst`, "Floorplan").

## Targets and results

Figures are from run r11 (`make signoff` at commit 8b45c78, from a clean
checkout) unless a row says otherwise. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and extracted parasitics, hold at the fast
corner (1.32 V, -40 C), both modes.

| Target | Limit | Base stepping | Second stepping | Run |
|---|---|---|---|---|
| window spacing, full windows | 16384/LANES + 904 = 9,096 cycles | 8,866 (ratio 0.975) | the same netlist function | testbench `sustained`, r11 |
| window latency | 16384/LANES + 400 = 8,592 cycles | 7,839 (ratio 0.912) | the same | testbench `sustained`, r11 |
| core clock setup | 8.333 ns, 250 ps uncertainty | +1.110 ns | +1.110 ns | r11 |
| AHB clock setup | 20 ns, 600 ps uncertainty | met | met | r11 |
| hold, both corners and modes | 40 ps (base), 60 ps (second) | +0.041 ns | +0.070 ns | r11 |
| maximum transition | 1.2 ns (base), 0.8 ns (second) | 1.030 ns worst | 0.753 ns worst | r11 |
| hold buffers | under 10% of cell area | 0.55% (377 cells, 4,625 um2) | 0.57% (408 cells, 4,855 um2) | r11, `make checks eco-checks` |
| ECO budget | at most 1,000 cells added or resized, 3% moved | | 32 added, 6 resized, 0 moved | r11 |
| port budgets | in 3.3 ns, out 3.75 ns, AHB 10 ns | met, `sdc` passes | met | r11 |
| outline | 1.6:1, 52% | die 1.599:1, 51.96% at the floorplan, 54.3% routed | the same outline, 54.3% | r11 |
| layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and `routing` | the same | r11 |
| static IR drop | 3% per rail | 0.055% (0.66 mV) at the chip's 442 feed points | 0.055% | r11 |
| power, sustained workload | | 54.5 mW | 54.5 mW | r11 |
| clock skew at the registers, routed | about 150 ps | `core_clk` 0.129 ns slow, 0.059 ns fast; `hclk` 12 ps | the same tree | r11, `make checks` |
| DRC, LVS | no marker | none (main rules in r11; main and extra rules in r09) | none (main rules in r11; main and extra rules in r10) | r09 to r11 |
| size | planned size corrected to the trial synthesis | 43,520 cells (`doc/specification.rst`, "Lanes") | 43,520 at synthesis, 51,015 placed | r02, r11 |

The sign-off configurations run the kit's main DRC rules alone
(`[decks] extra_rules = false`), as a release of this size does. Each
stepping's final database passed a run with the extra rules as well:
the base in r09 (3,518 s) and the second stepping in r10. The density
rules fail on a block without metal fill, which the chip adds, and are
for reference only (r09).

`signoff/pending` is empty.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
bit-exact reference model and its cases, the whole RTL at full size, a
self-checking testbench of ten runs with coverage and mutants, constraints
for both modes, the flow from synthesis to GDS with its ECO stage and the
hand-off views of both steppings, and the project's own checks (no unknown
control output after reset, a scan shift through all five chains, hold-buffer
share, utilization, skew and insertion delay on routed parasitics, the ECO's
frozen cells and budget).

Open:

- The static IR figure is the block's own drop from the chip's feed points,
  with ideal supplies there; the chip grid's drop between its pads and the
  block is not in it.
- The slow and fast SPEF of the hand-off are one extraction (the kit's
  extraction rules hold one model); the sign-off scales capacitance by 1.12
  and 0.88 for its corners.
- Three lanes run at the two-lane rate (`make bench-lanes3` fails the
  three-lane limits); five and six lanes are not built.
- The fast corner takes the cells at -40 C and the SRAMs at -55 C, the
  kit's only fast SRAM view.
- The `hclk` tree's root stays at its registers' centre, east of the spine's
  north segment, not beside the pin; the specification gives the figures.
  The alternative was not built.
- The sign-off's rtl check rests on random cycles for 385 of 21,652
  compare points (the lanes' products). The equivalence tool proves the
  synthesized, the placed and the ECO netlists against the RTL in full
  (`make equiv`, `make eco-checks`, and CI for the placed one).

## Running it

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's function checks (testbench, coverage and
mutants), the
flow through global placement with its own checks, the equivalence proof of
the placed netlist against the RTL, and the early sign-off of the placed
design. Other targets: `make model` (reference model and cases),
`make bench` (the testbench alone), `make synth`, `make place`,
`make layout-images`, `make routed-image`, `make gds handoff` (GDS,
netlist, SPEF, LEF, Liberty at each corner and SDC by mode in
`build/prase_che/handoff/`, with a `MANIFEST` of checksums),
`make eco eco-gds eco-handoff` (the second stepping and its views in
`build/prase_che_eco/handoff/`, with the ECO script and its inputs),
`make power-sources` (the feed points of the chip's grid), `make checks`
and `make eco-checks` (the project's own checks on each stepping),
`make check-cases` (their bad inputs), `make signoff` (both steppings to
GDS, the sign-off command on each and the project's own checks) and
`make release`.

The project needs the installed tools: the sign-off command `signoff`
(read `signoff help`), the four tools listed in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, Verilator,
Python 3, ImageMagick and the IHP SG13G2 kit under `$PDK_ROOT`.
Everything that names those four tools lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `prase_che` |
| `tb/` | the top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and the flow checks' bad inputs |
| `constraints/` | timing constraints for the `func` and `shift` modes |
| `flow/` | floorplan, grid, placement, scan, clock, routing, ECO and hand-off scripts, and the layout checks |
| `eco/` | the constraints that the second stepping adds |
| `tools/` | the tools' commands and versions |
| `signoff/` | sign-off configurations of both steppings, locked limits, feed points and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the runs that decided something |
