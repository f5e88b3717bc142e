Port registers, branch-net flops and net fanout
===============================================

What the closing run left
-------------------------

Sign-off of the closing run (run 18) judged the port registers against the
mean arrival of all the clock's registers, not of the port registers alone:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.076327 ns (at most 0.05), bridge_reset_sync.stage2$_DFF_P_/CLK at 0.4677, mean 0.3914; 278 of 784 port registers over
   reference core_clk backend.subdecoder[12].unit.current_row[50]$_DFFE_PP_/CLK 0.391369

The mean of its 13,116 ``core_clk`` sink arrivals at SS is 391.4 ps, the
reference pin's arrival. Grouped by port, with the same arrivals (the
registers reached from each port through buffers only, from the closing
layout):

============ ========== ============== ==============
port         registers  SS mean (ps)   SS max (ps)
============ ========== ============== ==============
``in_data``  128        378            380
``out_data`` 32         417            419
``tx_in``    264        445            451
``tx_out``   264        436            451
resets       2          462, 468       468
============ ========== ============== ==============

The pass-through banks and the reset synchronizers hang on the ungated
register tree, which the tree builder had put behind a chain of ten delay
buffers (``delaybuf_51`` to ``delaybuf_60``, about 25 ps each at SS) to
balance it against the gated branches. The post-tree hook then only printed
the spread, against the port registers' own mean, which hid the offset.

The two clock-slew misses (120.4 ps and 118.3 ps at TT on
``backend.subdecoder[13].unit.surv[0]`` and
``backend.subdecoder[5].unit.current_row[37]``) are flops that the tree
builder left on a branch net that also drives 19 and 13 leaf buffers, over
40 by 60 um. The electrical miss (442 ps on net15132, 79 loads) and the
setup miss (-31.0 ps, ``bus_bridge.access_address[1]`` through the 113-load
net of ``place15247``, 203 ps from the buffer to its load) are both on
buffer trees that placement's repair built with up to 113 loads, whose
routed wires came out far slower than the estimates.

Changes
-------

- ``flow/cts_ports.tcl`` (sourced by the post-tree hook after the memory
  clocks): the port registers are compared with the mean of all the clock's
  flops. Step by step, the latest leaf of port registers loses the lowest
  delay buffer on its path, or with none left its leaf buffer is driven from
  one level higher; a step is kept only if the port registers' spread beyond
  15 ps shrinks and no clock net's slew passes 45 ps at SS. Buffers left
  without a load are removed, and the constraints are read again.
- ``flow/cts_post.tcl``: a flop on a net that also drives four or more leaf
  buffers moves to the leaf net of the nearest of them.
- ``constraints/turmeric.sdc``: the flow set keeps every net to 24 loads.

Probe on the closing clock-tree database
----------------------------------------

The port step alone, on run 18's ``4_cts.odb`` with placement parasitics
(after that run's repair, so only the port step's own lines count):

.. code-block:: text

   cts_ports: mean arrival on core_clk 434.9 ps
   cts_ports: 82 port leaves, spread beyond 15 ps 18038 ps in all
   cts_ports: clkbuf_regs_0_core_clk (under clknet_leaf_39_core_clk_regs, 85.8 ps late) moved from delaynet_60_core_clk to delaynet_59_core_clk: slew 15.0 ps, spread 8025 ps, kept
   cts_ports: delaybuf_59_core_clk (under clknet_leaf_39_core_clk_regs, 64.7 ps late) moved from delaynet_58_core_clk to delaynet_57_core_clk: slew 15.4 ps, spread 3008 ps, kept
   cts_ports: 771 port registers on core_clk, mean arrival of its registers 431.6 ps, farthest bridge_reset_sync.stage1$_DFF_P_ at 42.7 ps from it, 3 over 30 ps

The branch-net step alone on the same database moved 4 flops.

Trial run (run 19)
------------------

Commit acc124e's scripts, ``make macro-views finish`` in a working copy with
its own build folder, eight threads. At the clock tree, with placement
parasitics and estimates resting on the abstract SRAM views:

.. code-block:: text

   cts_post: 5 flops moved from branch nets to their nearest leaf
   cts_ports: mean arrival on core_clk 432.1 ps
   cts_ports: 79 port leaves, spread beyond 15 ps 2133 ps in all
   cts_ports: 4 moves kept, 2 buffers left without load removed
   cts_ports: 771 port registers on core_clk, mean arrival of its registers 418.7 ps, farthest bridge_reset_sync.stage1$_DFF_P_ at 22.5 ps from it, 0 over 30 ps
   [INFO RSZ-0032] Inserted 12074 hold buffers.
   worst slack max 11.54
   worst slack min 10.69

Run 18 at the same point had inserted 13,534 hold buffers and still missed
hold by 39.1 ps before routing (setup 12.55 ps). The tree builder's own
result differed from run 18's (its initial spread beyond 15 ps was 2,133 ps
against 18,038), so the two runs' figures before the port step are not a
like-for-like comparison.

At global route: setup 10.46 ps, no overflow, 460 more hold buffers. The
detailed route ended with no violation (37,794 markers after the first
pass). The flow took 147 minutes (8,834 s by the flow's own log).

Sign-off of run 19
------------------

``signoff run --record`` on run 19's layout (eight threads, 23 minutes;
the pending list held no row for a sign-off check, so that every miss
shows as a failure):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 331 s
           fail slew/func/SS: 40 pins over; worst place15454/A 0.3839 ns (at most 0.32), place15453/A 0.3829 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 336 s
           fail hold/func/FF: -0.006039 ns (at least 0), scan_in[14] to passthrough.tx_out[240]$_DFF_P_/SI; 2 of 27581 endpoints miss, by 0.008899 ns in all
   FAIL  clocks       14 of 16 items passed, 1168 s
           fail slew/func/TT: 67.65 ps (at most 60), backend.history.history_free[1]$_SDFF_PP1_/CLK; 2 of 13209 pins over
   PASS  drc          3 of 3 items passed, 1281 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL turmeric (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The shift mode fails on the same items as the function mode. From the
report's figures: setup 12.5 ps at SS (met; -31.0 ps in run 18), port skew
31.1 ps at the worst corner (76.3 ps in run 18; sign-off allows 50 ps, the
specification 30 ps), clock skew 98.4 ps, IR drop 1.37%, power 116.4 mW of
which 47.2 mW are the memories' stated estimates, cell area 15,292 um2,
12,534 hold buffers in the final netlist (14,956 in run 18). Timing, power
and IR figures rest on the abstract SRAM views and are estimates.

What is left, and why
---------------------

- Hold at FF, -6.0 ps on 2 endpoints from ``scan_in[14]``: the capture
  flop's leaf buffer (``clkbuf_leaf_18_core_clk_regs``) sits at the end of a
  tree wire that takes 45 ps at FF, and routing took the flow's 12 ps
  margin and 6 ps more on this input path. One delay cell by the routed ECO
  stage would close it; that stage costs a full detailed route (about 36 GB,
  80 minutes) and was not run.
- Pin slew at SS, 384 ps on 40 pins of net ``_006733_``: an SDFHx1 output
  drives 7 loads across about 70 um, and the global-route estimate kept it
  under the limit. The 24-load limit did not touch it, since it has 7 loads;
  the two nets of run 18 are gone.
- Clock slew at TT, 67.65 ps on 2 pins: a gated leaf
  (``clknet_3_2__leaf_backend.history.end_gate.clk_regs``) whose 7 flops lie
  between x = 91 and 199 um. The branch-net step moves flops off nets that
  drive leaf buffers; it does not split a leaf whose flops lie far apart.
- Port skew against the specification's 30 ps: 31.1 ps at the worst corner.

The project's own checks on run 19 (``make own-checks``, ``make
scan-shift``, ``make reset-x`` in the same working copy):

.. code-block:: text

   gating share: 99.91% of 12675 flip-flops outside the pass-through, limit at least 92.0% PASS
   slvt share: 19493 of 115515 logic cells, 16.87%, limit at most 25.0% PASS
   utilization at floorplan: 54.74%, limit 54.0% within 1.0 points PASS
   chain balance: 16 chains of 825 to 826 flops, max/min 1.001, limit at most 1.10 PASS
   power ratios: idle 8.00% (limit at most 16%), half 62.13% (limit at most 65%) of full load PASS
   port skew: 31.1 ps from the mean arrival, limit at most 30 ps FAIL
   SCAN_SHIFT PASS
   RESET_X PASS
   check_handoff: pass
