# Prase-CHE

Prase-CHE is the expectation-maximization channel tracker of an LTE-M and
NB-IoT satellite gateway receiver. It takes one user's window of up to 2,048
resource elements, alternates M passes (least-squares channel per group,
offset and Doppler-rate fit) and E passes (derotation, soft posteriors)
over it, and sends 8-bit LLRs with the window's frequency offset, Doppler
rate and SNR to the decoder. It is one hard block in IHP SG13G2 at 120 MHz,
with two processing lanes, six SRAMs and an AHB-Lite control port, about
43,500 cells on a 3.26 mm2 die. The chip
carries four of them.

![Placed layout, run r03](doc/images/prase_che_placed.png)

The base stepping is **signed off**: the whole sign-off command printed
SIGNOFF PASS on the routed database of commit e8d4a49 (run r08, 30 checks
passed, none open), and the project's own checks pass on the same database
(r07). The block is flat, so the sign-off command's timing is already flat
timing. The ECO stepping is not started, so the second stepping is not
signed off. The size target is missed: see below.

The RTL is frozen at the commit that adds this line. The outline that 52%
and 1.6:1 give on the frozen netlist is a die of 2,282.08 x 1,427.26 um and
a core of 2,242.08 x 1,387.26 um (`doc/specification.rst`, "Floorplan").

## Targets and results

Figures are from the sign-off run r07 at commit c5ca8fb unless a row says
otherwise. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and
extracted parasitics; hold also at the fast corner.

| Target | Limit | Result | Run |
|---|---|---|---|
| window spacing, full windows | 16384/LANES + 904 = 9,096 cycles | 8,866 (ratio 0.975) | testbench `sustained` |
| window latency | 16384/LANES + 400 = 8,592 cycles | 7,839 (ratio 0.912) | testbench `sustained` |
| core clock setup | 8.333 ns, 250 ps uncertainty | +0.945 ns | r07 |
| AHB clock setup | 20 ns, 600 ps uncertainty | met (core setup is the worst) | r07 |
| hold, both corners | 40 ps uncertainty | +0.046 ns at the fast corner | r07 |
| maximum transition | 1.2 ns | met, `electrical` passes | r07 |
| hold buffers | under 10% of cell area | 0.46% (295 cells, 3,888 um2) | r07, `make checks` |
| port budgets | in 3.3 ns, out 3.75 ns, AHB 10 ns | met, `sdc` passes | r07 |
| outline | 1.6:1, 52% | die 1.599:1, 51.96% at the floorplan, 54.3% routed | r07 |
| layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and `routing` | r07 |
| static IR drop | 3% per rail | under 0.1%, fed over every TopMetal1 pin shape | r05 to r07 |
| DRC, LVS | no marker | none (the kit's main rules) | r07 |
| size | about 31,000 cells | 43,520 cells with two lanes | r02, r07 |
| ECO: hold 60 ps, transition 0.8 ns, hold buffers after it | | not started | |

Open items are listed in `signoff/pending`.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the whole RTL at full size, a self-checking testbench
of ten runs with coverage and mutants, constraints for both modes, the
flow from synthesis to GDS and the hand-off views, and the project's own
checks (no unknown control output after reset, a scan shift through all
five chains, hold-buffer share, utilization, skew).

Open:

- Size. No lane count brings the block near the planned 31,000 cells; two
  lanes come nearest (r02). The estimate unit is about four times its
  planned size.
- The IR figure is optimistic: no feed points of the chip's TopMetal2
  straps are given, so each rail is fed over all its pin shapes.
- The kit's extra DRC rules and the density rules were not run; the
  configuration runs the main rules, as a release of this size does.
- The slow and fast SPEF are one extraction scaled by the kit's rules.
- Three lanes run at the two-lane rate (`make bench-lanes3` fails the
  three-lane limits); five and six lanes are not built.
- The ECO stepping.

## Running it

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's function checks (testbench, coverage and
mutants), the
flow through global placement with its own checks, the equivalence proof of
the placed netlist against the RTL, and the early sign-off of the placed
design. Other targets: `make model` (reference model and cases),
`make bench` (the testbench alone), `make synth`, `make place`,
`make layout-images`, `make gds handoff` (GDS, netlist, SPEF, LEF, Liberty
and SDC in `build/prase_che/handoff/`), `make checks` (the project's own
checks) and `make signoff` (everything to GDS, the sign-off command and the
project's own checks).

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
| `flow/` | floorplan, grid, placement and scan scripts, and the floorplan check |
| `tools/` | the tools' commands and versions |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | the runs that decided something |
