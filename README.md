# Turmeric-MLSE

Turmeric is a reduced-state maximum-likelihood sequence detector for one
quarter of a 53.125 GBd PAM4 lane of a 400G DR4 transceiver DSP. It takes 16
equalized 8-bit samples a cycle, cancels two far echoes with sign-sign LMS
weights, cuts the stream into frames of 16 overlapping 256-symbol blocks and
decodes each block with its own four-state trellis, whose branch references
come from a 64-entry pattern table that adapts to the modulator
nonlinearity. Decisions leave in time order, 16 symbols a cycle. A 264-bit
transmit bus crosses the block through exactly two register stages. It is one
flat block, `turmeric`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![placed turmeric](doc/images/place.png)

The picture is the placed database of run 7, from a clean checkout (macros
in light green, standard cells in red, pins at the edges; the M8 and M9
straps are left out so that the cells show).

The design is **not signed off**. It has been taken through global and
detailed placement only. Clock trees, routing, GDS and the full `signoff`
run are the next work, and every target below that needs them is open.

## Targets and results

Figures come from commit 580b49f (run 7 in runs/) unless a row says otherwise. Timing
rests on the abstract SRAM views (typical only, derated by 10%), so timing
figures are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 10.625 decisions a cycle, 0.875 per sub-decoder | 14.000 (16 sub-decoders) | `workload` bench run |
| bench, coverage | all runs pass, 90% lines and branches | pass | `make check-function` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `make check-function` |
| cells | at most 1.5 x 104,000 | 99,322 (flat synthesis) | `make synth` |
| outline | 2:1, long edges north and south, 54% at start | 275.40 x 137.70 um core (die 279.72 x 142.02 um), 54.1% | `make place-check` |
| setup at SS, placed | WNS no worse than -50 ps at placement, 0 at signoff | -2.94 ps (one path, see runs/) | `make place-check` |
| setup and hold at SS and FF, routed | 0 ps | not run | |
| port register skew | 30 ps | not run | |
| static IR drop | 3% per rail | not run | |
| SLVT share | at most 25% of cells | 13.9% placed | `make place-check` |
| flops behind clock gates | at least 92% outside the pass-through | not measured | |
| idle power | at most 16% of full load | not run | |
| half-load power | at most 65% of full load | not run | |
| scan | 16 chains within 10% | 16 chains of 825 or 826 flops, not yet shifted in simulation | `make place-check` |
| DRC, LVS | kit deck, no new class of error | not run | |

## Tools

The project needs the machine's installed tools and nothing else:

- `signoff`, the project's sign-off command (`signoff help`). Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and
  Yosys with `read_slang`.
- Verilator 5 for the bench, Icarus Verilog for the four-state reset check,
  Python 3 for the reference model.

## Use

The test command that CI runs is `bash .ci/run`. It runs the bench, coverage
and mutant checks of `signoff`, the four-state reset check, the reference
model's self-test and vector check, and the flow through placement with its
constraint, placement, power-grid and floorplan checks and `signoff --early`.

| command | what it does |
|---|---|
| `make sim` | builds the bench with Verilator and runs every bench run |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make check-vectors` | model self-test, and the committed cases equal a fresh generation |
| `make reset-x` | four-state reset check in Icarus |
| `make check-function` | `signoff` lock, design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow stages, in `build/flow` |
| `make place-check` | placed checks, floorplan and scan targets, `signoff --early` |

`build/` is a scratch folder and may be a link to a cache. Everything in it
is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `rtl/turmeric.v` |
| `models/` | simulation models of the SRAM macros and of the clock-gate cell |
| `model/` | the bit-exact reference model and the generator of the bench vectors |
| `tb/` | the top-level bench and the four-state reset bench |
| `tests/cases/` | generated bench vectors |
| `constraints/` | the SDC of both modes |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan and check scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the `signoff` configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
