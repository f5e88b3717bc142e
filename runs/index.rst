Runs
====

Every run of the flow that decided something, in order. Timing is at SS in
the function mode unless the row says otherwise: with ideal clocks and
placement parasitics up to placement, with the built tree after it, global
route estimates at global route, and sign-off's extracted parasitics for
routed rows. Hold is the worst of every mode and corner that the stage
timed. Area is the standard-cell area without macros. Timing figures rest on
the abstract SRAM views and are estimates.

===== ========================== ============ ========= ========= ====== ========= ===== ========== ===========================
run   state                      stage        WNS (ps)  TNS (ps)  hold   overflow  DRC   area (um2) record
===== ========================== ============ ========= ========= ====== ========= ===== ========== ===========================
1     RTL of 260b0bb             synthesis    -         -         -      -         -     12,671     synthesis_trial
2     first full placement       placement    -87.0     -257.3    -      -         -     -          place_reset_input_delay,
                                                                                                     early_exception_reasons
3     reset delays fixed         placement    -21.2     -25.9     -      -         -     -          floorplan_grid_channels
4     M9 straps every 8 um       placement    -6.0      -9.3      -      -         -     -          -
5     placement tuning           placement    -1.75     -1.75     -      -         -     -          -
6     a8b94b7, CI, 5 threads     global pl.   failed    -         -      -         -     -          place_transmit_banks
7     580b49f, CI, 4 threads     placement    -2.94     -2.94     -      -         -     -          place_transmit_banks
8     memory buffers on leaf     clock tree   -35.6     -381.0    -59.6  -         -     -          cts_memory_clocks
      parents, working checkout
9     run 8, 4 threads           global route -3.6      -5.5      met    0         -     -          cts_memory_clocks
10    57ce53f, make signoff,     routed       -71.3     -2323     -234.7 0         3,533 15,205     signoff_first
      clean clone, 8 threads
11    run 10, ECO, repair        ECO route    failed    -         -      -         -     -          eco_first
      constraints
12    run 10, ECO second         ECO route    failed    -         -      -         -     -          eco_first
      attempt, 4 threads
13    run 10, new grid, IR only  IR           -         -         -      -         -     -          pdn_grid
14    3425d5a RTL, trial at      clock tree   -109.6    -         -      -         -     -          power_half_rtl
      committed scripts
15    8f5e1e8 RTL, new           placement    -         -         -      -         -     -          transmit_repeaters,
      transmit column                                                                                cts_trials
16    run 15, memory clocks      clock tree   9.6       0         -61.3  -         -     -          cts_trials
      on trunk (trial 2)
17    run 15, memory clocks      clock tree   16.1      0         -12.6  -         -     -          cts_trials
      near the pins (trial 5)
18    77cc5a9, make signoff,     routed       -31.0     -43.8     -2.8   0         0     15,405     signoff_closing,
      clean clone, 8 threads                                                                         congestion_layers
19    acc124e, port registers,   routed       12.5      0         -6.0   0         0     15,292     cts_port_registers,
      fanout 24, working copy,                                                                       congestion_layers
      8 threads
20    run 19 rebuilt by a clean  ECO route    -37.05    -37.05    -2.1   0         fail  15,298     eco_routed
      clone of 074a87a, ECO of
      701a2d2, 8 threads
21    run 19, ECO of b78f790,    ECO route    -         -         -      -         -     -          eco_routed
      flow routing, lost before
      fill
22    e126736 (0ea5886 from      ECO route    13.5      0         4.2    0         0     15,314     eco_routed
      global route), make
      signoff, clean clone,
      8 threads
23    8d5b206 ECO on run 22's    ECO route    10.5      0         5.3    0         0     15,314     eco_routed
      base, clone, 8 threads
24    0734924, make signoff,     ECO route    15.1      0         4.9    0         0     15,314     eco_routed
      clean clone, 8 threads
25    b7006da, make signoff,     ECO route    15.1      0         4.9    0         0     15,314     release_1_1
      clean clone beside the
      locked limits, 8 threads
26    1838a1b, scan order after  global route 12.2      0         met    0         -     -          cts_scan_order
      the tree, run 25's
      placement, working copy,
      8 threads (stopped in
      detailed routing)
27    run 26 with the gated      clock tree   -         -         -      -         -     -          cts_scan_order
      branches rebuilt, not
      adopted, 6 threads
28    db1960a, scan order        routed, no   10.9      0         3.5    0         0     14,639     cts_scan_order
      fixed, run 25's            routed
      placement, working copy,   repair
      8 threads
29    run 28 with port leaves    clock tree   10.7      0         10.7   -         -     -          cts_scan_order
      moved within their gate,
      working copy, 6 threads
30    dea557b, make signoff,     ECO route    9.9       0         9.2    0         0     14,637     release_1_2_candidate
      clean clone beside the
      locked limits, 8 threads
      (fails sign-off: one
      port without a buffer)
31    port wire, chain ends      clock tree   11.6      0         10.6   -         -     -          cts_scan_order
      from their own chain,
      run 25's placement,
      working copy, 4 threads
32    run 31, ends from any      global route 10.4      0         met    0         -     -          cts_scan_order
      chain, squared excess,
      4 threads
33    run 32 with a 15 ps bound  clock tree   -         -         -      -         -     -          cts_scan_order
      ahead (stopped in the
      port step)
34    run 32 with an 8 ps bound  clock tree   -         -         -      -         -     -          cts_scan_order
      ahead (stopped in the
      port step)
35    8 ps bound for each port   global route 9.98      0         met    0         -     -          cts_scan_order
      leaf, 4 threads
36    run 35 with a buffer of    clock tree   11.6      0         10.4   -         -     -          cts_scan_order
      its own at each scan_out
      port, 4 threads
37    cfed24b, make signoff,     ECO route    4.1       0         8.8    0         0     14,634     release_1_2
      clean clone beside the
      locked limits, 8 threads
      (release run of release
      1.2)
38    b7006da (release 1.1)      global route -         -         -      0         -     -          release_1_2
      rebuilt: synthesis to
      placement from a clean
      clone, tree and global
      route from release 1.1's
      placement, 8 threads
39    subtree probe of run 30's  routed       -         -         -      -         -     -          cts_scan_order
      final layout and run 36's
      tree, subdecoder[11] and
      subdecoder[5]
40    3adc77d, make finish and   ECO route    -         -         -      -         -     -          clip_eco
      make eco, clean clone,
      8 threads (release 1.2
      rebuilt)
41    clipped-sample ECO on run  ECO placed   9.2       -         18.7   -         -     -          clip_eco
      30's layout, routing left
      out, working copy (slack
      of the new endpoints)
42    clipped-sample ECO on run  ECO placed   9.2       -         18.7   -         -     -          clip_eco
      40's database (release
      1.2), routing left out,
      8 threads (new endpoints)
43    8fb8b1a, patched RTL       global route -         -         -      0         -     16,061     acc_wait_shift_clock
      synthesized flat, clone,
      12 threads, stopped in
      detailed routing
44    8a9b080, frozen netlist    ECO route    8.0       0         6.8    0         0     14,671     acc_wait_shift_clock
      with the ACC slot mend,
      make finish and make eco,
      clone, 12 threads
45    4b5915a, make signoff,     ECO route    8.0       0         6.8    0         0     14,671     release_1_3
      clean clone beside the
      locked limits, 12 threads
      (release run of release
      1.3)
===== ========================== ============ ========= ========= ====== ========= ===== ========== ===========================

Run 45 is the release run of release 1.3, ``make signoff`` from a clean
clone of commit 4b5915a beside the locked limits, in 209 minutes. Its
sign-off run ends SIGNOFF PASS with 29 checks, record among them, and
every figure equals run 44's, from the same flow inputs; ``--release`` on
the same layout ends SIGNOFF PASS with 29 checks: release 1.3 is signed
off (release_1_3). Runs 43 and 44 lay out the ACC slot mend and the shift
constraints (acc_wait_shift_clock): run 43 synthesized the patched RTL
flat and was stopped, run 44 is the frozen netlist with the mend added.

Run 37 is the release run of release 1.2, ``make signoff`` from a clean
clone of commit cfed24b (attempt 3 and the scan-out buffers) beside the
locked limits; its clock tree equals run 36's byte for byte, its global
route has no overflow, 10.4 ps of setup and 118 hold buffers, and the
routed repair moved no register. Its sign-off fails only the record check
against release 1.1's record (area 4.4% lower); ``--record`` then wrote
the new record and passed, and ``--release`` on the same layout ends
SIGNOFF PASS with 29 checks: release 1.2 is signed off (release_1_2). Port registers lie within
16.6 ps of the mean at SS, 13.9 ps at TT and 12.9 ps at FF.
Run 38 rebuilt release 1.1's commit: from a clean clone, its synthesis,
floorplan and placement databases equal release 1.1's byte for byte, and
its clock tree and global route, built from release 1.1's placement, do
too; detailed routing was not run again. Run 39 traces the
``subdecoder[11]`` subtree against a gate of the same size
(cts_scan_order, "The subdecoder[11] subtree, traced").
Run 30 was the release run of release 1.2, ``make signoff`` from a clean
clone of commit dea557b beside the locked limits. Its layout fails
sign-off on one scan-out port left without a buffer (and the record check,
which compares with release 1.1's record), so it was not released
(release_1_2_candidate); the hold-buffer, area and power targets are met
on it, the port-register target is not.
Runs 31 to 35 are the third attempt at the port registers (cts_scan_order,
"Port registers, attempt 3"): a clock wire fitted to sign-off for judging
them, chain ends near the mean, and a stricter port step. Run 36 adds a
buffer of its own at each scan-out port. They ran beside run 30 and were
not routed; the flow on ``main`` has run 36's steps.
Runs 26 to 29 are trials of the scan order after the clock tree on run 25's
placement (cts_scan_order). The first version of the step broke one
scan-out net, so run 26 was stopped in detailed routing. Run 27 added a
rebuild of the gated branches, which was not adopted, and run 28 is the
fixed step. Run 29 adds the move of port-register leaves within their
gates, which the flow keeps. Run 28 went through the base flow to GDS
without the routed repair, and its figures are the flow's final report
(the platform's extraction rules), not sign-off's.
Run 25 is the release run of release 1.1: ``make signoff`` from a clean
clone of commit b7006da, whose flow inputs equal 0734924's, placed beside
the locked limits. It rebuilt run 24's routed and final databases byte for
byte and ends SIGNOFF PASS with 29 checks (lock among them), and
``signoff run --release`` on its layout passes too.
Run 24 is ``make signoff`` from a clean clone of commit 0734924, routed
repair included: SIGNOFF PASS (28 checks), and every project check passes,
port skew at 28.8 ps against the specification's 30. Its base flow rebuilt
run 22's routed database byte for byte. Run 23 is the routed repair of commit 8d5b206 on run 22's base results, in
a clone of that commit: SIGNOFF PASS, with the project's port-skew check at
32.7 ps against 30 its one miss. Run 22 is ``make signoff`` from a clean clone, routed repair included. It
fails only on the clock slew of one register that its port-register move
hung on a leaf's parent net (82 ps at TT against 60); setup, hold, routing,
DRC, LVS, IR drop, power and port skew (28.96 ps) pass. Its clone was
fast-forwarded during the base flow's global route by a commit that changed
only the repair's port-register step and the specification. Its overflow is
the base flow's global route's (0 on every layer); the repair's incremental
global route prints no congestion report.

Run 20 is the routed repair (``make eco``) of run 19's database, which a
clean clone of commit 074a87a rebuilt at eight threads byte for byte
(``5_2_route.odb`` and ``4_cts.odb`` have the same checksums). Its repair
was routed inside its own session, and its routing, DRC and LVS fail. Run 21
is the corrected stage on the same start point: the flow's detailed routing
of its repaired database ended with no violation, and the machine that held
it was replaced before fill, so nothing later of that run exists. Run 19 is the newest layout
that routed clean: commit acc124e's flow (``make macro-views
finish``) in a working copy with its own build folder, then ``signoff run
--record``, ``make handoff``, the own checks, the scan shift and the
four-state reset check, each run by hand in that copy rather than by one
``make signoff`` from a clean clone. Its TNS column gives the setup TNS
(setup is met); hold misses by 8.9 ps in all.
Run 18 is the closing ``make signoff`` from a clean clone, and its layout
is the released one (release 1.0). Runs 12 to 17 were made in this order while it was
prepared.
Run 13 replaced only the grid of run 10's database and ran sign-off's IR
check on it. Runs 16 and 17 are trials 2 and 5 of the clock-tree trials,
after the tree's repair, which inserted 13,360 and 13,761 hold buffers with
a 15 ps margin.

Run 10 is the first ``make signoff`` from a clean clone, whose layout was
released before run 18. Its TNS counts the 124 internal endpoints; the 52
``tx_out`` ports miss by another 1,008 ps in all. Its overflow is the global
router's, and its DRC count is the kit deck's markers in the two rules that
stock blocks pass. A second ``signoff run --record`` of the final commit on
the same layout wrote ``runs/signoff.csv`` and listed every miss as open on
the pending list, with power over the steady window (149.3 mW, of which the
macros' estimates are 86.0 mW). Run 11's repair met setup and hold against extracted
parasitics before rerouting, and its detailed routing did not converge.

The CI script on a fresh clone of commit 2545236 with an empty HOME passed
in 24.5 minutes (function checks, reset and vector checks, placement at four
threads with its placed checks and the early sign-off).

Run 7 is the CI script on a fresh clone of commit 580b49f with an empty
HOME. It took 32 minutes, and the same figures came out of an earlier run of
that commit in another folder. Its function checks (lock, design, bench,
coverage, mutants) and its placed checks all passed, with 54.1% utilization
at the floorplan, 13.9% SLVT cells after placement and 16 scan chains of 825
or 826 flip-flops. The one path that misses is in place_worst_path.

Run 4 was the first to pass every placed check (constraints, unconstrained
endpoints, macros, legality, supplies, floorplan and scan targets) and the
early sign-off. The stand-in runs before run 2 found the repair buffers
without supplies (place_buffer_supplies). The bench and mutant runs are
recorded in bench_yosys_reading.
