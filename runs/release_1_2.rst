Release 1.2
===========

Release 1.2 is the layout of run 37: ``make signoff`` at eight threads in
a fresh clone of commit cfed24b, placed beside the locked limits so that
sign-off's lock check applies. Nothing changed in the clone during the run.
Every figure below comes from that run and the runs on its layout that
follow. Timing, power and IR figures rest on the abstract SRAM views and
are estimates.

Release commit
--------------

Against release 1.1 (b7006da), the flow inputs of cfed24b change only the
clock-tree stage and the project's checks:

.. code-block:: text

   git diff --stat b7006da cfed24b -- rtl constraints flow scripts signoff Makefile design.json models tb
    Makefile                      |   2 +-
    flow/clock_procs.tcl          |  18 +++
    flow/cts_ports.tcl            |  28 +++-
    flow/cts_post.tcl             |  47 ++----
    flow/port_leaves.tcl          | 111 ++++++++++++++
    flow/scan_order.tcl           | 331 ++++++++++++++++++++++++++++++++++++++++++
    flow/scan_procs.tcl           | 145 ++++++++++++++++++
    flow/scan_stitch.tcl          | 143 +-----------------
    scripts/check_tree_targets.py |  78 ++++++++++
    scripts/layout_checks.mk      |   9 ++
    10 files changed, 727 insertions(+), 185 deletions(-)

These are the scan order after the clock tree, the port-leaf step, the
third attempt at the port registers (fitted clock wire, chain ends near the
mean, the bounded port step) and the scan-out port buffers (cts_scan_order,
runs 28 to 36), the placement-time stitch moved into shared procedures, and
``make tree-targets``, which ``make signoff`` runs. The RTL, the
constraints, the test benches and the sign-off configuration are those of
release 1.1.

Release run
-----------

``make signoff`` started at 15:53. The base flow ended at 18:34; its
placement equals release 1.1's (``3_5_place_dp.odb`` MD5
db022659ea366274e2505665db6d8a72) and its clock tree equals run 36's
(``4_cts.odb`` MD5 4f5c0fde0fca2d3c067826c0be7a1758, 2,705 hold buffers at
the tree). Global route had no overflow, 10.4 ps of setup and 12.0 ps of
hold, with 118 hold buffers; detailed routing ended with 0 violations in 98
minutes (peak 35.3 GB). Run 38 ran beside it at a lower priority until
17:02, and the probes of run 39, at two threads, between 16:10 and 17:00.

.. code-block:: text

   097d4bb022e97743dddb9fd2f4ddc479  build/flow/results/asap7/turmeric/base/5_2_route.odb
   e4f8c3401764b0128017ec75a6a30f62  build/flow/results/asap7/turmeric/eco/6_final.odb

The routed repair moved no register:

.. code-block:: text

   eco: 792 port registers, mean arrival 411.7 ps at the slow corner
   eco: 0 port registers moved; worst estimated of those beyond 29 ps now 0.0 ps
   eco: 0 clock leaves split
   [INFO RSZ-0032] Inserted 116 hold buffers.
   eco: 148 cells new, moved or resized, 281 nets routed again

Its detailed route ended with 0 violations in 104 minutes (peak 35.8 GB),
and ``make handoff`` passed at 20:39. The sign-off run of ``make
signoff`` (``build/logs/signoff.log``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 751 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1281 s
           note: the deck ran on 84 of the die's 420 windows; --seed draws others
           note: 41352 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 1508 s
   PASS  routing      6 of 6 items passed, 1881 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 14634, recorded as 15314 (within 306)
           fail excepted_endpoints: 251, recorded as 271 (within 0.02)
   SIGNOFF FAIL turmeric (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the record passes. The record check compares with the
committed record, which was release 1.1's; the issue's area target asks
for a lower area, and the cell area fell by 4.4%, beyond the record's 2%.
The excepted endpoints fell from 271 to 251. The cross-clock exceptions of
the constraints cover scan inputs that are fed from the other clock, and
the new scan order changes clock once (one lockup latch) where release
1.1's changed it six times; that this accounts for the 20 endpoints is
likely but was not traced endpoint by endpoint.

Release bars and record
-----------------------

The record is rewritten from the release layout first, and the release
bars are then run against it:

- ``signoff run --record`` (four threads, from 20:35 to 21:23, beside
  ``make signoff``'s own sign-off run and checks): **SIGNOFF PASS**, 28
  checks passed, record N/A because it was written and not compared.
  runs/signoff.csv is committed and replaces release 1.1's record; seven
  figures changed (cell area, excepted endpoints, hold, power, setup,
  timed endpoints, wire length).
- ``signoff run --release`` (six threads, from 21:23 to 21:58, against
  the new record, beside the end of ``make signoff`` and the draws of seeds
  31 and 47):
  **SIGNOFF PASS**, 29 checks passed, ``"release": true`` in the report,
  nothing open. The record check passes 21 of 21 items. Release 1.2 is
  signed off.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS turmeric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each sign-off draw runs the kit's deck on 84 of the die's 420 windows, so
DRC was read on sampled windows. Besides the default draw of ``make
signoff``'s run and the release run (the same windows), more draws ran on
the release layout, each with ``signoff run signoff/turmeric.toml --only
drc --seed N -j 3`` and its own ``--out build/signoff/drc_seedN``:

========= ======= ====================================
seed      verdict markers in the rules that stock
                  blocks break too (not judged)
========= ======= ====================================
default   pass    41,352 in 18 rules
31        pass    40,569 in 18 rules
47        pass    41,157 in 17 rules
59        pass    38,709 in 17 rules
73        pass    40,227 in 18 rules
========= ======= ====================================

Each draw also passed its two GDS comparisons (wires and cells against the
database). The draws may share windows, and no run read all of them.

Project checks and clock-tree targets
-------------------------------------

The own checks and the clock-tree targets of ``make signoff``
(``build/logs``):

.. code-block:: text

   gating share: 99.91% of 12675 flip-flops outside the pass-through, limit at least 92.0% PASS
   slvt share: 19414 of 106480 logic cells, 18.23%, limit at most 25.0% PASS
   utilization at floorplan: 54.74%, limit 54.0% within 1.0 points PASS
   chain balance: 16 chains of 819 to 828 flops, max/min 1.011, limit at most 1.10 PASS
   power ratios: idle 7.67% (limit at most 16%), half 62.01% (limit at most 65%) of full load PASS
   port skew: 16.6 ps from the mean arrival, limit at most 30 ps PASS
   own checks: pass
   hold buffers: 2939 in the final netlist, at most 4000 PASS
   port registers: 16.6 ps from the mean at the worst corner, at most 20 PASS
   standard-cell area: 14634.43 um2, below 15314.36 PASS
   registers moved by the routed repair: 0, none allowed PASS
   full-load standard-cell power: 68.23 mW, below 69.32 PASS
   tree targets: PASS

Every clock-tree target is met on the release layout. ``make check-chains``
(inside the own checks) reads one lockup latch, in chain 3, and no chain
fault. The hand-off check passed; its tightest arcs are in the integration
notes (Clocks).

The scan shift (all 16 chains through the routed netlist) and the
four-state reset check pass, and ``make signoff`` ended at 21:41:

.. code-block:: text

   chain  3:  824 flops, 1 lockup latches,     true, 1720 bits, pass
   chain  9:  819 flops, 0 lockup latches, inverted, 1720 bits, pass
   SCAN_SHIFT PASS
   RESET_X PASS
   make signoff took 347 minutes
   make: *** [Makefile:74: signoff] Error 1

``make signoff`` exits non-zero because its sign-off run fails the record
check, and for no other reason. It took 347 minutes against run 30's 321,
with the record run, run 38 and the probes of run 39 sharing the machine.

Comparison with release 1.1
---------------------------

=================================== ================ ================
figure                              release 1.1      release 1.2
                                    (run 25)         (run 37)
=================================== ================ ================
setup at SS                         15.1 ps          4.1 ps
hold at FF, both modes              4.9 ps           8.8 ps
clock slew at TT                    44.1 ps          48.1 ps
pin slew at SS                      287 ps           286 ps
port skew, SS / TT / FF (core_clk)  28.8 ps at SS    16.6 / 13.9 /
                                                     12.9 ps
registers moved by the routed       1                0
repair
clock skew                          98.7 ps          95.9 ps
IR drop VSS / VDD                   1.38% / 1.03%    1.30% / 1.04%
power, full load                    116.48 mW        115.38 mW
standard cells, full / half / idle  69.32 / 43.07 /  68.23 / 42.30 /
                                    5.54 mW          5.24 mW
idle / half load ratio              8.00% / 62.13%   7.67% / 62.01%
cell area                           15,314 um2       14,634 um2
logic cells (SLVT share)            115,805          106,480
                                    (16.85%)         (18.23%)
hold buffers in the final netlist   12,790           2,939
wire length                         747,109 um       741,463 um
chains                              825 to 826, six  819 to 828, one
                                    lockup latches   lockup latch
gating share                        99.91%           99.91%
=================================== ================ ================

The setup margin at SS fell from 15.1 ps to 4.1 ps. The worst path runs
from ``backend.control.step_count[0]`` to
``backend.subdecoder[14].unit.code_back1[0]``; in run 30 (release 1.2's
candidate) the margin was 9.9 ps and at this run's global route 10.4 ps.
The routed repair found that one endpoint within its 5 ps margin and
resized one cell. Why the path lost 6 ps from global route to sign-off
was not traced. The SLVT share rose although the number of SLVT cells
fell slightly (19,513 to 19,414), because about 9,300 fewer logic cells,
mostly hold buffers, are counted.

Release 1.1's commit rebuilt
----------------------------

Run 38 checks that release 1.1's commit still rebuilds as it did. Two
clones of b7006da, at eight threads and at a lower priority beside run 37:

- ``make place`` from a clean clone: the synthesis, floorplan and placement
  databases equal release 1.1's byte for byte. The synthesis netlist
  differs only in the source paths of its attributes, which name the
  clone's folder.
- The clock tree and global route (``do-cts``, ``do-grt``) on release
  1.1's placed databases: ``4_cts.odb`` and ``5_1_grt.odb`` equal release
  1.1's byte for byte.

.. code-block:: text

   c284dac1e4910269219e627c289d64de  1_synth.odb
   92ca5b9b8368e5791c4a83842e27e4a8  2_floorplan.odb
   db022659ea366274e2505665db6d8a72  3_place.odb
   69d1e54f2cf6c414f1bdd8148709b0ac  4_cts.odb
   0749d84d2c48a5b48550f8410259af46  5_1_grt.odb

Detailed routing, the routed repair and sign-off of b7006da were not run
again: the machine holds one detailed route at a time, and run 37 needed
it. Run 25, the release run of b7006da itself, rebuilt run 24's routed
and final databases byte for byte (release_1_1).
Run 37's placement is the same database (``3_5_place_dp.odb`` MD5
db022659ea366274e2505665db6d8a72), since the flow before the clock tree
did not change.

Not checked
-----------

- Detailed routing, the routed repair and sign-off of release 1.1's
  commit were not run again (run 38 stops at global route).
- Sign-off reports the farthest port register only, here an early one
  (``backend.output_port.out_data[21]``, -16.5 ps at SS); how late the
  latest port register lies was not read out.
- Why setup at SS lost 6 ps between global route (10.4 ps) and sign-off
  (4.1 ps) was not traced.
- Three mean clock arrivals of ``core_clk`` at SS disagree: sign-off reads
  385.3 ps, the hand-off session 357.0 ps, and the routed repair's session
  and the subtree probe, with sign-off's parasitics, 411.7 and 411.8 ps.
  Each of them takes offsets from its own mean; the causes of the
  differences were not traced.
- The drop of the excepted endpoints from 271 to 251 was not traced
  endpoint by endpoint.
- DRC is read on sampled windows; no run read all 420 windows.
