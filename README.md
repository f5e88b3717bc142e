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

The picture is run 45's routed layout, release 1.3's (runs/,
release_1_3), drawn by `make final-images` (its `final_signals.png`,
reduced to 800 pixels wide and 128 colours with ImageMagick). The M8 and
M9 straps are left out: macros with their names, signal wiring on M2 to
M7, the transmit bus as the column east of the middle, pins at the edges.

The design is **signed off** by `signoff`, and every project check passes
on the signed-off layout; its timing, power and IR figures rest on the
abstract SRAM views and are estimates. That layout is **release 1.3**
(below): run 45 was `make signoff` at twelve threads in a clean clone of
commit 4b5915a beside the locked limits (the patched sources, the base
flow, the routed repair, the hand-off views, `signoff run`, the own checks,
the clock-tree targets, the scan shift and the four-state reset checks).
Its sign-off run ends **SIGNOFF PASS** with 29 checks passed, and
`signoff run --release` on the same layout ends **SIGNOFF PASS** with 29
checks passed (frozen, antenna, rebuilt, levels and faults not applicable)
and nothing open. The RTL changed once after its freeze at 4786bff, for
half-load power (runs/, power_half_rtl), and release 1.3 mends it by a
patch (Release 1.3 below). DRC is read on sampled windows: each `signoff`
draw runs the kit's deck on 84 of the die's 420 windows.

## Targets and results

Figures come from run 45, the release run of release 1.3 (`make signoff`
in a clean clone of commit 4b5915a at twelve threads; runs/, release_1_3).
Release 1.2's figures are in runs/, release_1_2. Timing, power and IR drop
rest on the abstract SRAM views (typical timing only, derated by 10%; power
as the specification states it), so those figures are estimates. The rows
of the clock-tree targets give release 1.1's figures (run 25) before
release 1.3's.

| target | limit | measured | source |
|---|---|---|---|
| throughput | at least 14 decisions a cycle, 0.875 per sub-decoder | 14.000 (16 sub-decoders) | `signoff` bench, goals |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | pass | `signoff` |
| equivalence, gate-level bench | final netlist equals synthesis and RTL | pass | `signoff` equiv, rtl, gatesim |
| outline | 2:1, long edges north and south, 54% at start, die at most 39,726 um2 | die 279.72 x 142.02 um (39,726 um2); 54.76% at floorplan | `make check-utilization`, `signoff` goals |
| setup at SS, 1.0 GHz | 0 ps | 8.0 ps; `tx_out` budgets met | `signoff` slack |
| hold at FF, and shift hold | 0 ps | 6.8 ps at FF in both modes; shift 10.8 ps at SS, with `scan_en` timed at 100 MHz (1,121 ps of setup) | `signoff` slack |
| port register skew | 30 ps of the mean | 17.2 ps at SS, the worst corner, in function | `signoff` clocks (50 ps), `make check-port-skew` (30 ps) |
| clock slew at TT | 60 ps | 43.5 ps | `signoff` clocks |
| pin slew | Liberty's 320 ps | 297 ps at SS | `signoff` electrical |
| static IR drop | 2.5% of the 3% per rail | 1.52% (VSS), 1.41% (VDD) | `signoff` ir |
| DRC, LVS | kit deck, no class beyond a stock block's; LVS clean | clean; LVS pass | `signoff` drc, lvs |
| SLVT share | at most 25% of cells | 18.12% of logic cells | `make check-slvt` |
| flops behind clock gates | at least 92% outside the pass-through | 99.91% | `make check-gating` |
| idle power | at most 16% of full load | 7.75% | `make check-power` |
| half-load power | at most 65% of full load | 62.06% | `make check-power` |
| scan | 16 chains within 10%, shifted in simulation | 16 chains of 821 to 828 (1.009); all 16 shift in the routed netlist | `make check-chains`, `make scan-shift` |
| four-state reset | no unknown control output after reset | pass | `make reset-x` |
| hand-off views | every view read back | pass | `make handoff` |
| hold buffers (clock-tree target) | at most 4,000 in the final netlist | release 1.1: 12,790 (missed); release 1.3: 3,355 | `make tree-targets` |
| port registers (clock-tree target) | 20 ps of the mean at SS, TT and FF, none moved by the routed repair | release 1.1: 28.8 ps, one register moved (missed); release 1.3: 17.2 / 15.8 / 16.4 ps at SS / TT / FF, none moved | `make tree-targets` |
| standard-cell area (clock-tree target) | below release 1.1's 15,314.4 um2 | release 1.3: 14,670.6 um2 (-4.2%) | `make tree-targets` |
| full-load power (clock-tree target) | standard cells below release 1.1's 69.32 mW | release 1.3: 68.61 mW (-1.0%) | `make tree-targets` |

Power on the sustained window is 115.8 mW, of which 47.2 mW are the
memories' stated estimates; idle draws 52.3 mW and half load 89.7 mW
(runs/, release_1_3). The final netlist holds 3,355 hold buffers, and
sign-off's clock skew is 90.7 ps.

## Release 1.0

Release 1.0 is the layout of the closing run, commit 77cc5a9. `make
signoff` and `make handoff` of that commit were run from a clean clone, and
`signoff run --release` on the same layout ended SIGNOFF FAIL, because the
release bars allow nothing open. The release is **not signed off**. Open
items, each with its figure: setup -31.0 ps at SS, hold -2.8 ps at FF (both
modes), port skew 76.3 ps (50 ps in `signoff`, 30 ps in the specification),
clock slew 120 ps at TT, pin slew 442 ps on 75 pins.

## Release 1.1

Release 1.1 is the layout of run 25, `make signoff` at eight threads in a
clean clone of commit b7006da, whose flow inputs equal those of commit
0734924 (run 24) apart from the `make clock-probes` target, which `make
signoff` does not run, and the removed pending list (runs/, release_1_1).
It rebuilt run 24's layout byte for byte: `base/5_2_route.odb` has MD5
2d1c35eab4d01dcb1357cba146e3e642 and `eco/6_final.odb`
4ba64a311deb710ffdb17ce2f5eee62c.

- `make signoff`: **SIGNOFF PASS**, 29 checks passed (lock among them, the
  clone lying beside the locked limits; frozen, antenna, rebuilt, levels and
  faults not applicable), and every own check, the scan shift and the
  four-state reset check pass; 303 minutes, exit status 0.
- `signoff run --release` on the same layout: **SIGNOFF PASS**, 29 checks
  passed, nothing open. The release is **signed off**.
- `signoff run --record` on the same layout wrote `runs/signoff.csv`
  (SIGNOFF PASS, 28 checks passed, record not compared), which replaces
  run 19's record.
- DRC is read on sampled windows: each draw runs the kit's deck on 84 of
  the die's 420 windows. Besides the default draw, four more draws
  (`--only drc` with seeds 31, 47, 59 and 73) passed with 0 violations
  each; no run read every window.
- Hand-off views, built by `make handoff` in the release run and read back
  by its check (pass): `turmeric.gds`, `turmeric.lef`, `turmeric.v`,
  `turmeric_ss.lib`, `turmeric_ff.lib`, `turmeric_ss_clocks.txt`,
  `turmeric_ff_clocks.txt`, `turmeric_ss.spef`, `turmeric_ff.spef`,
  `turmeric.sdc` and `turmeric_shift.sdc` (Integration notes, Hand-off
  views). The memories' GDS cells are empty, and the chip level supplies
  their layout.
- Power by load and unit: runs/, power_reports, from the release layout.
- Known weaknesses: port registers 1.2 ps inside the 30 ps bar, reached by the
  routed repair's register move; the `backend.subdecoder[11]` gate's
  subtree, whose level-2 nets drive about 13 leaf buffers each (69.4 ps of
  slew at SS on the one probed) and whose 54 leaves lie between +12.8 and
  +46.9 ps of the mean; the hand-off files' mean clock arrival, 28 ps below
  sign-off's at SS; 12,790 hold
  buffers, most on scan inputs; clock skew of 98.7 ps.

## Release 1.2

Release 1.2 is the layout of run 37, `make signoff` at eight threads in a
clean clone of commit cfed24b (runs/, release_1_2). Against release 1.1
its flow inputs change only the clock-tree stage and the project's checks.
Its placement equals release 1.1's byte for byte, and its clock tree equals
that of run 36, the last trial of the third attempt at the port registers:
the scan chains are stitched again after the clock tree, in the tree's own
order; leaves of port registers move within their own gate's tree; the port
steps judge port registers with a clock wire fitted to sign-off's extraction
(M5's resistance and 0.115 fF/um, fitted on one routed layout and checked
on two others); each chain's first and last flip-flop, which sign-off
counts as port registers, is taken within 3 ps of the mean; and each
`scan_out` port has a buffer of its own (runs/, cts_scan_order).
`base/5_2_route.odb` has MD5 097d4bb022e97743dddb9fd2f4ddc479 and
`eco/6_final.odb` e4f8c3401764b0128017ec75a6a30f62. It replaces release
1.1 as the signed-off release.

- `make signoff`: every sign-off check passes but the record, which
  compares with release 1.1's record (cell area 14,634 against 15,314 um2,
  beyond 2%; 251 excepted endpoints against 271), so its sign-off run ends
  SIGNOFF FAIL. Every own check, every clock-tree target, the hand-off
  check, the scan shift and the four-state reset check pass.
- `signoff run --record` on the same layout wrote `runs/signoff.csv`
  (SIGNOFF PASS, 28 checks passed, record not compared), which replaces
  release 1.1's record.
- `signoff run --release` on the same layout, against the new record:
  **SIGNOFF PASS**, 29 checks passed, nothing open. The release is
  **signed off**.
- DRC is read on sampled windows: each draw runs the kit's deck on 84 of
  the die's 420 windows. Besides the default draw, four more draws (seeds
  31, 47, 59 and 73) passed (runs/, release_1_2); no run read every window.
- Hand-off views, built by `make handoff` in the release run and read back
  by its check (pass), as for release 1.1 (Integration notes, Hand-off
  views). The memories' GDS cells are empty, and the chip level supplies
  their layout.
- Every clock-tree target is met: 2,939 hold buffers (release 1.1:
  12,790), port registers within 16.6 ps of the mean at SS, 13.9 at TT and
  12.9 at FF with no register moved by the routed repair, 14,634 um2 of
  standard cells (15,314) and 68.23 mW of standard cells at full load
  (69.32).
- Known weaknesses: setup margin of 4.1 ps at SS; the
  `backend.subdecoder[11]` gate's subtree, one buffer level deeper than the
  others, with branch nets of 9 to 17 leaf buffers and up to 91 ps of slew
  at SS; the hand-off files' mean clock arrival, 28 ps below sign-off's at
  SS; clock skew of 95.9 ps. Release 1.2 also has the two faults that
  release 1.3 mends (Integration notes, Faults of earlier releases).

## Release 1.3

Release 1.3 is the layout of run 45, `make signoff` at twelve threads in a
clean clone of commit 4b5915a beside the locked limits (runs/,
release_1_3). It mends two faults of release 1.2 and lays the block out
anew, in a new run of the whole flow from the frozen RTL's netlist with the
mend added, rather than an ECO. It replaces release 1.2 as the signed-off
release.

- An `ACC` access with ADAPT_ENABLE set waited for a cycle in which no word
  left the canceller, and while words of frames that never complete enter in
  every cycle no such cycle came, so `hreadyout` stayed low. An access that
  has waited 256 core cycles now holds `in_ready` low for one cycle to make
  a free slot (Turmeric-MLSE interface, Accesses that meet the data path).
  The mend is `patches/rtl.patch`, and the bench run `acc_wait`
  (`patches/tb.patch`) drives the stream that stalled release 1.2.
- The shift constraints held `scan_en` at 1, and OpenSTA passes no clock
  through a clock gate whose test enable is held at 1, so sign-off's shift
  mode timed almost no gated flip-flop. The shift mode now leaves `scan_en`
  free and times it as an input at 100 MHz.

`rtl/` and `tb/` stay as frozen; `make source` applies `patches/` to a copy
in `build/source`, which the bench and sign-off read. The layout does not
start from a synthesis of that copy: flat synthesis maps the whole block
afresh on any RTL change, and the patched RTL came out 6.5% larger, with
unchanged modules mapped differently (runs/, acc_wait_shift_clock). Its
netlist is the frozen RTL's synthesis with the mend added as 30 mapped cells
and nine flip-flops (`flow/acc_slot_*`), and sign-off proves the layout
against that netlist and against the patched RTL. Release 1.2 rebuilds from
its own commit, cfed24b.

`base/5_2_route.odb` has MD5 223aa63b31b55f991a4a717e3d102a8f and
`eco/6_final.odb` 64d5aa55b8fb27bb60897a03cc0ef5b9. Every figure of its
sign-off run equals that of run 44, the first layout of the same flow
inputs, whose record `runs/signoff.csv` holds.

- `make signoff`: **SIGNOFF PASS**, 29 checks passed (lock and record among
  them), and every own check, every clock-tree target, the hand-off check,
  the scan shift and both four-state reset checks pass; 209 minutes, exit
  status 0. Setup 8.0 ps at SS, hold 6.8 ps at FF, shift hold 10.8 ps at
  SS with `scan_en` timed (1,121 ps of setup), IR drop 1.52% (VSS) and
  1.41% (VDD).
- `signoff run --release` on the same layout: **SIGNOFF PASS**, 29 checks
  passed, nothing open. The release is **signed off**.
- DRC is read on sampled windows: each draw runs the kit's deck on 84 of
  the die's 420 windows. Besides the default draw, four more draws (seeds
  31, 47, 59 and 73) passed (runs/, release_1_3); no run read every
  window.
- Hand-off views, built by `make handoff` in the release run and read back
  by its check (pass), as for release 1.1 (Integration notes, Hand-off
  views). The mean clock arrivals beside the timing models now equal
  sign-off's. The memories' GDS cells are empty, and the chip level
  supplies their layout.
- Every clock-tree target is met: 3,355 hold buffers, port registers within
  17.2 ps of the mean at SS, 15.8 at TT and 16.4 at FF with no register
  moved by the routed repair, 14,670.6 um2 of standard cells and 68.61 mW
  of standard cells at full load.
- Power by load and unit: runs/, release_1_3.
- Known weaknesses, stated in the integration notes (Known weaknesses of
  release 1.3): setup margin of 8.0 ps at SS and hold margin of 6.8 ps at
  FF; clock skew of 90.7 ps; the `backend.subdecoder[11]` and
  `backend.subdecoder[5]` subtrees were probed on release 1.2 only.

## Clipped-sample counter (planned, in no release)

The clipped-sample counter (Clipped-sample counter (planned)) was begun as
an ECO on release 1.2's final database and is deferred. Its patches, its
ECO scripts (`eco/`, `flow/clip_eco.tcl`, `flow/clip_patch.tcl`,
`flow/eco_route_procs.tcl`) and its configuration
`signoff/turmeric_clip.toml` stay in the tree outside the build and CI.
They run at commit 40c71a1, where `make clip-function` passes and the ECO
stage ends before routing (runs/, clip_eco).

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
| `make source` | applies `patches/` to a copy of `rtl/`, `tb/` and `model/` in `build/source`, which every other target reads |
| `make sim` | builds the bench with Verilator and runs every bench run |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make check-vectors` | model self-test, and the committed cases equal a fresh generation |
| `make reset-x` | four-state reset check in Icarus |
| `make check-function` | `signoff` lock, design, bench, coverage and mutants |
| `make frozen-synth` | synthesis of the frozen RTL, to which the ACC slot mend is added as mapped cells (`build/acc_slot/turmeric.v`), the netlist of the layout |
| `make synth`, `make floorplan`, `make place` | the flow stages, in `build/flow` |
| `make place-check` | placed checks, floorplan and scan targets, `signoff --early` |
| `make cts`, `make grt`, `make route`, `make finish` | the later flow stages, to GDS |
| `make eco` | repair of the routed database before fill (far clock sinks, port registers, slew, setup and hold against extracted parasitics), only new and resized cells moved, then the block routed anew and finished as the `eco` variant, the final layout |
| `make power-estimate` | idle and half-load ratios on a placed or clock-tree database, before routing |
| `make congestion-layers`, `make congestion-image` | wire demand by layer at the transmit column, and the global-route congestion picture |
| `make handoff` | GDS, netlist, LEF, SS and FF Liberty, SPEF and SDC in `build/handoff`, with their check |
| `make clock-probes` | after `signoff run`: the mean clock arrival, the routed repair's port-register leaf buffers with their feeding nets, and the wire delay a micron of two-pin nets, with sign-off's parasitics |
| `make subtree-probe` | the clock subtree under chosen gates (`PROBE_GATES`), net by net, with sign-off's SS parasitics or the port steps' fitted clock wire (`PROBE_SPEF_SS=`) |
| `make own-checks` | gating share, SLVT share, utilization, chain balance, idle and half-load power ratios, port skew against 30 ps |
| `make tree-targets` | after `make own-checks`: hold buffers in the final netlist, port registers against 20 ps at every corner with none moved by the routed repair, standard-cell area and full-load power against release 1.1's |
| `make scan-shift` | shifts a pattern through all 16 chains of the final netlist |
| `make reset-x-netlist` | four-state reset check in Icarus on the final netlist |
| `make signoff` | the whole level from a clean checkout: the patched sources, the flow and routed repair, hand-off views, `signoff run`, own checks, the clock-tree targets, scan shift and the reset checks on the final netlist and the patched RTL |

`build/` is a scratch folder and may be a link to a cache. Everything in it
is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `rtl/turmeric.v` |
| `models/` | simulation models of the SRAM macros and of the clock-gate cell |
| `model/` | the bit-exact reference model and the generator of the bench vectors |
| `tb/` | the top-level bench and the four-state reset bench |
| `patches/` | the changes to the frozen RTL and bench, applied by `make source` |
| `tests/cases/` | generated bench vectors |
| `constraints/` | the SDC of both modes |
| `flow/` | flow settings and the floorplan, pin, macro, grid, scan and check scripts |
| `scripts/` | the project's own checks |
| `eco/` | the planned clipped-sample counter's patches, logic and make rules, outside the build (they run at commit 40c71a1) |
| `signoff/` | the `signoff` configuration of the block, the planned ECO's configuration (outside the build) and the locked limits; a pending list is kept there only while an item is open |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |
