Release 1.2 candidate (run 30), not released
============================================

Run 30 was ``make signoff`` at eight threads in a fresh clone of commit
dea557b, placed beside the locked limits, as the release run of release
1.2. Its layout ends SIGNOFF FAIL on one port without a buffer, so it is
not released, and release 1.1 stays the signed-off release. The figures
below come from that run. Timing, power and IR figures rest on the
abstract SRAM views and are estimates.

Flow inputs
-----------

Against release 1.1 (b7006da), dea557b changes only the clock-tree stage
and the project's checks:

.. code-block:: text

   git diff --stat b7006da dea557b -- rtl constraints flow scripts signoff Makefile design.json models
    Makefile                      |   2 +-
    flow/cts_post.tcl             |  43 ++------
    flow/port_leaves.tcl          | 111 ++++++++++++++++++++
    flow/scan_order.tcl           | 238 ++++++++++++++++++++++++++++++++++++++++++
    flow/scan_procs.tcl           | 145 +++++++++++++++++++++++++
    flow/scan_stitch.tcl          | 143 +------------------------
    scripts/check_tree_targets.py |  78 ++++++++++++++
    scripts/layout_checks.mk      |   9 ++
    8 files changed, 592 insertions(+), 177 deletions(-)

These are the scan order after the clock tree and the port-leaf step
(cts_scan_order, runs 28 and 29), the placement-time stitch moved into
shared procedures, and ``make tree-targets``, which ``make signoff`` runs.
The third attempt at the port registers (runs 31 to 36) came after
dea557b and is not in this run.

Run
---

``make signoff`` ran from 10:01 to 15:23 (321 minutes). Beside it ran the clock-tree trials of
runs 31 to 36 at four threads, a clocks-only sign-off of its base layout
and a CI rehearsal, so its times are longer than on a quiet machine. The placed database equals release 1.1's
(``3_5_place_dp`` sha1 06def89a...), and the clock tree repeats run 29's
log lines (2,777 hold buffers at the clock tree). The base flow took
8,930 s by its own log, 5,177 s of it in detailed routing (0 violations,
peak 34.4 GB); global route had no overflow and 9.92 ps of setup, with 107
hold buffers. ``base/5_2_route.odb`` has MD5
f4d4586d0188e96a2303e84bac154d7b.

The routed repair printed:

.. code-block:: text

   eco: 2 far sinks of clknet_3_2__leaf_backend.history.end_gate.clk_regs (80.6 ps) moved to clock_split_0
   eco: 799 port registers, mean arrival 400.2 ps at the slow corner
   eco: port register backend.subdecoder\[11\].unit.path_metrics\[33\]$_DFFE_PP_ at +32.2 ps of the mean moves ...
   eco: port register backend.subdecoder\[6\].unit.stage3_branch_metrics\[24\]$_DFF_P_ at +36.5 ps of the mean moves ...
   eco: port register backend.subdecoder\[11\].unit.path_metrics\[32\]$_DFFE_PP_ at +32.2 ps of the mean moves ...
   eco: port register backend.subdecoder\[6\].unit.stage3_branch_metrics\[25\]$_DFF_P_ at +36.6 ps of the mean moves ...
   eco: 4 port registers moved; worst estimated of those beyond 29 ps now 20.7 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 60 hold buffers.
   eco: 93 cells new, moved or resized, 176 nets routed again

Its detailed route ended with 0 violations in 5,390 s (peak 35.1 GB);
``eco/6_final.odb`` has MD5 c2cd95febdd0ecdf9654da1f9ea74c9a.

Sign-off
--------

The sign-off run of ``make signoff`` (``build/logs/signoff.log``):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 867 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]
   PASS  slack        36 of 36 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  clocks       16 of 16 items passed, 1501 s
   PASS  routing      6 of 6 items passed, 2007 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 14637, recorded as 15314 (within 306)
           fail excepted_endpoints: 251, recorded as 271 (within 0.02)
   SIGNOFF FAIL turmeric (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The port without a buffer is the scan order's doing (cts_scan_order,
"Scan-out port buffers"): ``scan_out[15]`` hangs on the net of its chain's
last flip-flop, ``backend.subdecoder[6].unit.stage3_branch_metrics[25]``,
which also drives a repair buffer. The record check compares with release
1.1's record, which a new release replaces (``--record``); the area fell
by 4.4%, beyond the record's 2%. Neither ``--release`` nor ``--record``
was run, since the layout fails.

=================================== ================ ================
figure                              release 1.1      run 30
=================================== ================ ================
setup at SS                         15.1 ps          9.9 ps
hold at FF, both modes              4.9 ps           9.2 ps
clock slew at TT                    44.1 ps          41.4 ps
port skew, SS / TT / FF (core_clk)  28.8 ps at SS    26.0 / 20.4 / 19.1 ps
clock skew                          98.7 ps          97.0 ps
IR drop VSS / VDD                   1.38% / 1.03%    1.30% / 1.03%
power, full load                    116.48 mW        115.46 mW
standard cells at full load         69.32 mW         68.30 mW
cell area                           15,314 um2       14,637 um2
wire length                         747,109 um       742,059 um
hold buffers in the final netlist   12,790           2,944
SLVT share                          16.85%           18.24%
=================================== ================ ================

The worst port register at SS is
``backend.subdecoder[11].unit.path_metrics[33]``, one of the four that the
routed repair moved (+32.2 ps before the move); at TT and FF it is
``backend.subdecoder[5].unit.next_row[55]``, early.

Project checks
--------------

The own checks and the clock-tree targets (``build/logs``):

.. code-block:: text

   gating share: 99.91% of 12675 flip-flops outside the pass-through, limit at least 92.0% PASS
   slvt share: 19425 of 106494 logic cells, 18.24%, limit at most 25.0% PASS
   utilization at floorplan: 54.74%, limit 54.0% within 1.0 points PASS
   chain balance: 16 chains of 825 to 826 flops, max/min 1.001, limit at most 1.10 PASS
   power ratios: idle 7.67% (limit at most 16%), half 62.00% (limit at most 65%) of full load PASS
   port skew: 26.0 ps from the mean arrival, limit at most 30 ps PASS
   own checks: pass
   hold buffers: 2944 in the final netlist, at most 4000 PASS
   port registers: 26.0 ps from the mean at the worst corner, at most 20 FAIL
   standard-cell area: 14637.43 um2, below 15314.36 PASS
   registers moved by the routed repair: 4, none allowed FAIL
   full-load standard-cell power: 68.30 mW, below 69.32 PASS
   tree targets: FAIL

Against release 1.1 the idle ratio moved from 8.00% to 7.67% and the half
ratio from 62.13% to 62.00%; the gating share is unchanged and the SLVT
share rose from 16.85% to 18.24% (the cause was not traced). The scan
shift (all 16 chains through the routed netlist) and the four-state reset
check pass:

.. code-block:: text

   chain 15:  825 flops, 0 lockup latches, inverted, 1716 bits, pass
   SCAN_SHIFT PASS
   RESET_X PASS
   make signoff took 321 minutes
   make: *** [Makefile:74: signoff] Error 1

``make signoff`` exits non-zero because sign-off, the hand-off check and
the clock-tree targets failed; every step ran.

Hand-off
--------

``make handoff`` wrote every view, and its check failed twice on the same
port:

.. code-block:: text

   FAIL turmeric_ss.spef has no parasitics for 1 nets of turmeric.v, first scan_out[15]
   FAIL turmeric_ff.spef has no parasitics for 1 nets of turmeric.v, first scan_out[15]
   check_handoff: 2 failures

The netlist joins the port to the flip-flop's net with ``assign
scan_out[15] = _009127_;`` and the parasitics carry that net under its own
name.

What follows
------------

Both failures come from one flow fault, fixed on ``main`` after this run
(run 36). The clock-tree targets: hold buffers and area and full-load
power are met on this layout, the port registers are not (26.0 ps at SS,
four registers moved by the routed repair). The flow on ``main`` adds the
third attempt at the port registers (runs 31 to 35) and the port buffer,
judged at the clock tree and global route only; release 1.2 is to be cut
from a ``make signoff`` of that flow.
