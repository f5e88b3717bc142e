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

![routed turmeric](doc/images/final.png)

The picture is the routed base layout of the first `make signoff` (runs/,
signoff_first), with the M8 and M9 straps left out: macros in light green
with their names, signal wiring on M2 to M7, the transmit bus as the pink
column in the east third, pins at the edges.

The design is **not signed off**. It has been taken from a clean checkout
through synthesis, scan, placement, clock trees, routing and GDS, and the
full `signoff` run has been made on the routed layout in both modes at every
corner: 23 checks pass, and slack, clocks, electrical, ir and drc fail. Every
miss stands in `signoff/pending` with its figure and cause, and a second run
on the same layout with `--record` wrote `runs/signoff.csv` and found every
other miss on that list (SIGNOFF OPEN but for the first record). A
routed timing repair (`make eco`) met setup against the extracted parasitics
but its detailed routing did not converge, so the released layout is the
base one (runs/, eco_first). The RTL is frozen at commit 4786bff.

## Targets and results

Figures come from the first `make signoff` run (clean clone of commit
57ce53f, eight threads, 153 minutes; runs/, signoff_first). Timing, power
and IR drop rest on the abstract SRAM views (typical timing only, derated by
10%; power as the specification states it), so those figures are estimates.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 10.625 decisions a cycle, 0.875 per sub-decoder | 14.000 (16 sub-decoders) | `signoff` bench, goals |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | pass; 99.8% lines, 98.7% branches; 30 of 30, 18 of 20 | `signoff` |
| equivalence, gate-level bench | final netlist equals synthesis and RTL | pass | `signoff` equiv, rtl, gatesim |
| cells | at most 1.5 x 104,000 | 99,313 synthesized, 115,278 placed | `signoff` size, placement |
| outline | 2:1, long edges north and south, 54% at start | die 279.72 x 142.02 um (39,726 um2), core 275.40 x 137.70 um (37,923 um2); 54.10% at floorplan, 58.6% routed | `make check-utilization`, `signoff` placement |
| setup at SS, 1.0 GHz | 0 ps | -71.3 ps (124 endpoints, block-buffer RAM write data); -57.5 ps at 52 `tx_out` ports | `signoff` slack |
| hold at FF, and shift hold | 0 ps | -1.2 ps at FF (4 endpoints); -234.7 ps in `shift` at SS (reset pins, bus crossings) | `signoff` slack |
| port register skew | 30 ps of the mean | 103.5 ps (2 of 784 registers) | `signoff` clocks (judges 50 ps), `make check-port-skew` (30 ps) |
| clock slew at TT | 60 ps | 117 ps (the 5 lockup latches) | `signoff` clocks |
| pin slew | Liberty's 320 ps | 474 ps on 204 pins of the pass-through | `signoff` electrical |
| static IR drop | 3% per rail | 8.66% (VSS), 8.65% (VDD) | `signoff` ir |
| DRC, LVS | kit deck, no class beyond a stock block's; LVS clean | 3,533 markers in 2 rules that stock blocks pass (V8.S.1-2, M7.W.2); LVS pass | `signoff` drc, lvs |
| SLVT share | at most 25% of cells | 11.82% of logic cells | `make check-slvt` |
| flops behind clock gates | at least 92% outside the pass-through | 99.91% | `make check-gating` |
| idle power | at most 16% of full load | 9.72% (6.15 of 63.28 mW of standard cells, steady windows) | `make check-power` |
| half-load power | at most 65% of full load | **72.79%** (46.06 of 63.28 mW), a miss | `make check-power` |
| scan | 16 chains within 10%, shifted in simulation | 16 chains of 825 or 826 (1.001); all 16 shift a 1,716-bit pattern in the routed netlist | `make check-chains`, `make scan-shift` |
| four-state reset | no unknown control output after reset | pass | `make reset-x` |

## Tools

The project needs the machine's installed tools and nothing else:

- `signoff`, the project's sign-off command (`signoff help`). Only its
  SIGNOFF PASS counts as signed off. Its clocks check holds port registers
  to 50 ps of the mean arrival, and the specification's tighter 30 ps is
  measured by `make check-port-skew`, one of the project's own checks.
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
| `make cts`, `make grt`, `make route`, `make finish` | the later flow stages, to GDS |
| `make eco` | timing repair on the routed database with extracted parasitics, rerouted and finished as the `eco` variant (its routing does not converge yet) |
| `make handoff` | GDS, netlist, LEF, SS and FF Liberty, SPEF and SDC in `build/handoff`, with their check |
| `make own-checks` | gating share, SLVT share, utilization, chain balance, idle and half-load power ratios, port skew against 30 ps |
| `make scan-shift` | shifts a pattern through all 16 chains of the final netlist |
| `make signoff` | the whole level from a clean checkout: flow, hand-off views, `signoff run`, own checks, scan shift and reset check (about three hours with eight threads) |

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
