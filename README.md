# Prase-CHE

Prase-CHE is the expectation-maximization channel tracker of an LTE-M and
NB-IoT satellite gateway receiver. It takes one user's window of up to 2,048
resource elements, alternates M passes (least-squares channel per group,
offset and Doppler-rate fit) and E passes (derotation, soft posteriors)
over it, and sends 8-bit LLRs with the window's frequency offset, Doppler
rate and SNR to the decoder. It is one hard block in IHP SG13G2 at 120 MHz,
with two processing lanes, six SRAMs and an AHB-Lite control port. The chip
carries four of them.

![Placed layout, run r03](doc/images/prase_che_placed.png)

The block is **not signed off**. It is at the trial stage: the RTL passes
its testbench and the design is placed with its timing met at the slow
corner; the clock tree, routing, GDS and the sign-off run come next.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| window spacing, full windows | 16384/LANES + 904 = 9,096 cycles | 8,866 | testbench `sustained`, d64cbb7 |
| window latency | 16384/LANES + 400 = 8,592 cycles | 7,839 | testbench `sustained`, d64cbb7 |
| core clock, setup at the slow corner with OCV | 8.333 ns, 250 ps uncertainty | +0.231 ns at placement, ideal clocks | r03 |
| AHB clock, setup | 20 ns, 600 ps uncertainty | met at placement | r03 |
| hold at the fast corner | 40 ps uncertainty | not yet judged (no clock tree) | |
| maximum transition | 1.2 ns | not yet judged | |
| hold buffers | under 10% of cell area | not yet inserted | |
| port budgets | in 3.3 ns, out 3.75 ns, AHB 10 ns | in the constraints; early sign-off `sdc` passes | r03 |
| outline | 1.6:1, 52% utilization | 1.600:1 core, 51.95% | r03 |
| layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | r03 |
| static IR drop | 3% per rail | not yet judged | |
| size | about 31,000 cells | 43,565 cells with two lanes | r02 |
| ECO (hold 60 ps, transition 0.8 ns) | | not started | |

Open items are listed in `signoff/pending`.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model and its cases, the whole RTL at full size, a self-checking testbench
of ten runs, constraints for both modes, and the flow through global
placement with scan chains and the power grid.

Open:

- Size. No lane count brings the block near the planned 31,000 cells; two
  lanes come nearest (r02). The estimate unit is about four times its
  planned size.
- Routing. The trial global route of the placed design overflows on the
  vertical layers where nets turn round the macro columns (r03).
- The clock tree, routing, the GDS, the whole sign-off run and the ECO.

## Running it

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's function checks (testbench and mutants), the
flow through global placement with its own checks, the equivalence proof of
the placed netlist against the RTL, and the early sign-off of the placed
design. Other targets: `make model` (reference model and cases),
`make bench` (the testbench alone), `make synth`, `make place`,
`make layout-images`, `make signoff`.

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
