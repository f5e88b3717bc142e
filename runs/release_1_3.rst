Release 1.3
===========

Release 1.3 is the layout of run 45: ``make signoff`` at twelve threads in
a fresh clone of commit 4b5915a, placed beside the locked limits so that
sign-off's lock check applies. Nothing changed in the clone during the run.
Every figure below comes from that run and the runs on its layout that
follow. Timing, power and IR figures rest on the abstract SRAM views and
are estimates.

Release commit
--------------

Against release 1.2 (cfed24b), the inputs of 4b5915a add the ACC slot mend
and the shift constraints that time ``scan_en`` (acc_wait_shift_clock), and
the hand-off session that applies the port driving cells before it takes
the mean clock arrival (handoff_clock_reference):

.. code-block:: text

   git diff --stat cfed24b 4b5915a -- rtl constraints flow scripts signoff Makefile design.json models tb patches
    Makefile                      |  57 +++-
    constraints/turmeric.sdc      |   5 +-
    flow/Makefile.inc             |  66 +++-
    flow/acc_slot_map.tcl         |  18 ++
    flow/acc_slot_netlist.py      | 148 +++++++++
    flow/acc_slot_patch.v         |  36 +++
    flow/check_place.tcl          |  16 +-
    flow/clip_eco.tcl             | 592 ++++++++++++++++++++++++++++++++++++
    flow/clip_patch.tcl           |  20 ++
    flow/config.mk                |   5 +-
    flow/eco_route_procs.tcl      | 677 ++++++++++++++++++++++++++++++++++++++++++
    flow/handoff.tcl              |  15 +-
    flow/subtree_probe.tcl        |  87 ++++++
    patches/rtl.patch             | 111 +++++++
    patches/tb.patch              | 218 ++++++++++++++
    scripts/check_port_skew.py    |  54 ++--
    scripts/check_reset_x.sh      | 107 ++++++-
    scripts/check_tree_targets.py |   6 +-
    scripts/checks.mk             |   8 +-
    scripts/layout_checks.mk      |   3 +-
    scripts/source_design.py      |  33 ++
    signoff/turmeric.toml         |   2 +-
    signoff/turmeric_clip.toml    | 124 ++++++++
    23 files changed, 2332 insertions(+), 76 deletions(-)

``flow/clip_eco.tcl``, ``flow/clip_patch.tcl``, ``flow/eco_route_procs.tcl``
and ``signoff/turmeric_clip.toml`` belong to the planned clipped-sample
counter and are outside the build; ``flow/subtree_probe.tcl`` serves
``make subtree-probe``, which ``make signoff`` does not run. ``rtl/`` and
``tb/`` are those of release 1.2; the layout's netlist is the frozen RTL's
synthesis with the mend added as mapped cells.

Release run
-----------

``make signoff`` started at 18:03 and ended at 21:32 with exit status 0,
after 209 minutes:

.. code-block:: text

   flow ended after 94 minutes
   routed repair ended after 154 minutes
   hand-off views ended after 160 minutes
   SIGNOFF PASS turmeric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off run ended after 185 minutes
   own checks: pass
   tree targets: PASS
   SCAN_SHIFT PASS
   make signoff took 209 minutes

The base flow's stages (``build/flow/logs``): floorplan 2 minutes,
placement 10, clock tree 17, global route 7 with no overflow and 109 hold
buffers, detailed route 48 with 0 violations (peak 37.3 GB), fill and
reports 6. The routed repair took 4 minutes, and its detailed route 49 with
0 violations (peak 37.6 GB):

.. code-block:: text

   eco: 2 far sinks of clknet_3_6_0_backend.history.end_gate.clk_regs (85.1 ps) moved to clock_split_0
   eco: 792 port registers, mean arrival 410.4 ps at the slow corner
   eco: 0 port registers moved; worst estimated of those beyond 29 ps now 0.0 ps
   eco: 1 clock leaves split
   [INFO RSZ-0032] Inserted 191 hold buffers.
   eco: 227 cells new, moved or resized, 438 nets routed again

.. code-block:: text

   95463ee635279c756fd2ad274e094b90  build/flow/results/asap7/turmeric/base/3_5_place_dp.odb
   001d27c1884e5362f9bd8819eacd01af  build/flow/results/asap7/turmeric/base/4_cts.odb
   223aa63b31b55f991a4a717e3d102a8f  build/flow/results/asap7/turmeric/base/5_2_route.odb
   64d5aa55b8fb27bb60897a03cc0ef5b9  build/flow/results/asap7/turmeric/eco/6_final.odb

Every figure of its sign-off run, every own-check figure and every figure
of the routed repair's log equals run 44's (acc_wait_shift_clock), and the
record check against run 44's record passes 21 of 21 items. Run 44's
databases were not kept, so the two layouts were not compared byte for
byte. The layout picture drawn from run 45 (``make final-images``, reduced
as the README says) equals run 44's pixel for pixel.

The sign-off run of ``make signoff`` (``build/logs/signoff.log``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 603 s
   PASS  drc          3 of 3 items passed, 774 s
           note: the deck ran on 84 of the die's 420 windows; --seed draws others
           note: 41477 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 846 s
   PASS  clocks       16 of 16 items passed, 1196 s
   PASS  routing      6 of 6 items passed, 1512 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS turmeric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS 0.008006 ns, backend.control.step_count[0]$_SDFFE_PP0P_/QN to backend.subdecoder[5].unit.code_back1[0]$_DFFE_PP_/D
   hold/func/FF 0.006757 ns, backend.history.row[41]$_DFF_P_/QN to backend.history.ram0.macro/wd_in[41]
   hold/shift/SS 0.010772 ns, scan_in[8] to backend.subdecoder[9].unit.code_back2[0]$_SDFFCE_PP0P_/SI
   setup/shift/SS 1.1211 ns, scan_en to backend.output_port.out_data[3]$_DFFE_PP_/SE
   port_skew/func/SS/core_clk 0.017211 ns, core_reset_sync.stage2$_DFF_P_/CLK at 0.3655, mean 0.3827
   port_skew/func/TT/core_clk 0.015846 ns, backend.subdecoder[12].unit.path_metrics[35]$_DFFE_PP_/CLK at 0.3013, mean 0.2855
   port_skew/func/FF/core_clk 0.01637 ns, backend.subdecoder[12].unit.path_metrics[35]$_DFFE_PP_/CLK at 0.2471, mean 0.2307
   slew/func/TT 43.54 ps; slew/func/SS 0 pins over, worst 0.297 ns; clock skew 90.7 ps
   drop/VSS 1.5169 %, 10.6 mV; drop/VDD 1.4119 %, 9.88 mV

Release bars
------------

The committed record is run 44's, written from the same flow inputs, and
the release bars were run against it without a new record:

- ``signoff run signoff/turmeric.toml --release --out
  build/signoff/release -j 6`` (from 21:13 to 21:45, beside ``make
  signoff``'s own checks and the draws of seeds 31 and 47):
  **SIGNOFF PASS**, 29 checks passed, ``"release": true`` in the report,
  nothing open. Release 1.3 is signed off.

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
default   pass    41,477 in 18 rules
31        pass    40,016 in 18 rules
47        pass    40,635 in 17 rules
59        pass    39,123 in 17 rules
73        pass    39,907 in 18 rules
========= ======= ====================================

Each draw also passed its two GDS comparisons (wires and cells against the
database). The draws may share windows, and no run read all of them.

Project checks and clock-tree targets
-------------------------------------

The own checks and the clock-tree targets of ``make signoff``
(``build/logs``):

.. code-block:: text

   gating share: 99.91% of 12684 flip-flops outside the pass-through, limit at least 92.0% PASS
   slvt share: 19374 of 106915 logic cells, 18.12%, limit at most 25.0% PASS
   utilization at floorplan: 54.76%, limit 54.0% within 1.0 points PASS
   chain balance: 16 chains of 821 to 828 flops, max/min 1.009, limit at most 1.10 PASS
   power ratios: idle 7.75% (limit at most 16%), half 62.06% (limit at most 65%) of full load PASS
   port skew: 17.2 ps from the mean arrival (port_skew/func/SS/core_clk), limit at most 30 ps PASS
   own checks: pass
   hold buffers: 3355 in the final netlist, at most 4000 PASS
   port registers: 17.2 ps from the mean at the worst corner (port_skew/func/SS/core_clk), at most 20 PASS
   standard-cell area: 14670.59 um2, below 15314.36 PASS
   registers moved by the routed repair: 0, none allowed PASS
   full-load standard-cell power: 68.61 mW, below 69.32 PASS
   tree targets: PASS

``make check-chains`` reads 13,212 flip-flops on the chains, one lockup
latch (chain 5, clocked from a ``fabric_clk`` leaf) and no chain fault.
The scan shift passed all 16 chains through the routed netlist, and the
four-state reset check passed on the final netlist and on the patched RTL.

Hand-off views
--------------

``make handoff`` in the release run wrote the views and its check passed.
The mean clock arrivals written beside the timing models now equal
sign-off's (release 1.2's hand-off session had 357.0 ps against 385.3 ps):

========== ====== ================== ==================== ======================
clock      corner sign-off mean (ps) hand-off file (ps)   model clock tree path,
                                                          min / max rise (ps)
========== ====== ================== ==================== ======================
core_clk   SS     382.7              382.7                127.9 / 410.3
core_clk   FF     230.7              230.7                78.5 / 264.1
fabric_clk SS     147.9              147.9                117.7 / 128.5
fabric_clk FF     86.4               86.4                 73.9 / 81.0
========== ====== ================== ==================== ======================

The tightest port arcs against their budgets (``build/logs/handoff.log``):

.. code-block:: text

   in_valid setup at SS                 in_valid          401.7 ps inside,    570.0 ps allowed
   out_ready setup at SS                out_ready         437.8 ps inside,    520.0 ps allowed
   out_valid clock-to-output at SS      out_valid         379.3 ps inside,    520.0 ps allowed
   in_ready clock-to-output at SS       in_ready          319.3 ps inside,    570.0 ps allowed
   tx_in setup at SS                    tx_in[238]        226.4 ps inside,    420.0 ps allowed
   tx_out clock-to-output at SS         tx_out[5]         155.7 ps inside,    420.0 ps allowed
   hwdata hold at FF                    hwdata[30]        -37.7 ps inside,    -10.0 ps allowed
   check_handoff: pass

The timing models' cell area is 21,408.8 um2.

Power by load and unit
----------------------

``make power-report`` on the three power runs of ``make signoff``'s own
checks (TT, function mode, steady window of each bench run; memories at
the specification's stated power, estimates):

.. code-block:: text

   full: corner TT, window 1393 to 3637 ns (2244 ns), total 115.76 mW, macros 47.16 mW (estimate)
   half: corner TT, window 1981 to 6355 ns (4374 ns), total 89.66 mW, macros 47.09 mW (estimate)
   idle: corner TT, window 43 to 3043 ns (3000 ns), total 52.32 mW, macros 47.00 mW (estimate)

   unit                                 full mW  half mW  idle mW     half     idle
   backend.subdecoder                     36.56    21.12     0.33      58%       1%
   clock tree, backend.subdecoder         10.17     5.90     0.01      58%       0%
   frontend.canceller                      6.58     3.98     0.03      60%       0%
   passthrough                             3.55     3.56     3.56     100%     100%
   frontend.adaptation                     1.75     1.13     0.01      64%       1%
   clock tree, frontend.canceller          1.74     1.05     0.00      61%       0%
   backend.transpose                       1.62     0.92     0.00      57%       0%
   clock tree, trunk                       1.42     1.43     1.34     100%      94%
   backend.history                         1.19     0.72     0.00      61%       0%
   standard cells                         68.61    42.58     5.32      62%       8%

The rows left out above are below 1 mW at full load.

Comparison with release 1.2
---------------------------

=================================== ================ ================
figure                              release 1.2      release 1.3
                                    (run 37)         (run 45)
=================================== ================ ================
setup at SS                         4.1 ps           8.0 ps
hold at FF, function mode           8.8 ps           6.8 ps
shift hold at SS, ``scan_en``       not timed behind 10.8 ps,
timed                               the gates        1,121 ps
                                                     ``scan_en`` setup
clock slew at TT                    48.1 ps          43.5 ps
pin slew at SS                      286 ps           297 ps
port skew, SS / TT / FF (core_clk)  16.6 / 13.9 /    17.2 / 15.8 /
                                    12.9 ps          16.4 ps
registers moved by the routed       0                0
repair
clock skew                          95.9 ps          90.7 ps
IR drop VSS / VDD                   1.30% / 1.04%    1.52% / 1.41%
power, full load                    115.38 mW        115.76 mW
standard cells, full / half / idle  68.23 / 42.30 /  68.61 / 42.58 /
                                    5.24 mW          5.32 mW
idle / half load ratio              7.67% / 62.01%   7.75% / 62.06%
cell area                           14,634 um2       14,671 um2
logic cells (SLVT share)            106,480          106,915
                                    (18.23%)         (18.12%)
hold buffers in the final netlist   2,939            3,355
wire length                         741,463 um       743,382 um
chains                              819 to 828, one  821 to 828, one
                                    lockup latch     lockup latch
gating share                        99.91%           99.91%
timed endpoints, exceptions         55,966, 13       69,284, 12
=================================== ================ ================

The layout is a new run of the whole flow: the mend's nine flip-flops and
30 cells change the placement from the start, so every figure moves a
little. Why the IR drop rose by 0.2 and 0.4 points was not traced; it lies
below the specification's 2.5% on both rails.

Not checked
-----------

- Run 44's databases were not kept, so run 45 was not compared with them
  byte for byte; its figures equal run 44's.
- The subtree probe of the ``backend.subdecoder[11]`` and
  ``backend.subdecoder[5]`` gates was not run on this layout.
- Sign-off reports the farthest port register only; how far the port
  registers on the other side of the mean lie was not read out.
- DRC is read on sampled windows; no run read all 420 windows.
