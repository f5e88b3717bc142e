Routed repair of run 19
=======================

What run 19 left
----------------

Sign-off of run 19 (the flow of commit acc124e) failed on three checks, and
the project's port-skew check missed its 30 ps by 1.1 ps:

.. code-block:: text

   hold/func/FF: -0.006039 ns (at least 0), scan_in[14] to passthrough.tx_out[240]$_DFF_P_/SI; 2 of 27581 endpoints miss
   slew/func/TT: 67.65 ps (at most 60), backend.history.history_free[1]$_SDFF_PP1_/CLK; 2 of 13209 pins over
   slew/func/SS: 40 pins over; worst place15454/A 0.3839 ns (at most 0.32)
   port_skew/func/SS/core_clk: 0.031143 ns (at most 0.05), backend.subdecoder[11].unit.path_metrics[37]$_DFFE_PP_/CLK at 0.4024, mean 0.3712

Extracted with the platform's rules and read at SS and FF, the routed
database showed each of them again, which made it a case for a repair on the
routed database rather than another run of the flow:

- The two clock-slew pins (``backend.history.end_parity`` and
  ``history_free[1]``, 74.7 ps at SS) lie at x = 92 to 94 um on a leaf of
  ``backend.history.end_gate`` whose BUFx12 stands at (172.4, 76.0) and
  whose other five flops lie near x = 190 to 200 um. No other leaf of that
  gate lies near them.
- The 40 slew pins are on six nets, each driven by the QN of a
  ``frontend.adaptation.working_table`` flop (SDFHx1, 320 to 384 ps at SS)
  to about seven loads. Scan flops are not resized by the flow, and at
  global route the estimate lay under the limit.
- The late port register is the last flop of scan chain 15, which drives
  ``scan_out[15]``. Every leaf of its clock gate
  (``backend.subdecoder[11].unit.clock_gate``) arrives 424 to 432 ps at SS
  in the flow's timing, against a mean of 396.8 ps.
- Hold at FF was -9.1 ps in the flow's extraction (-6.0 ps in sign-off's),
  and 27 endpoints had less than 5 ps.

The repair
----------

``make eco`` copies the routed base database before fill into the ``eco``
variant and runs ``flow/eco_repair.tcl``, then the flow's fill and finish
steps. On the database of run 19 (identical, byte for byte, to the one that
a clean clone of commit 074a87a rebuilt at eight threads), it reported:

.. code-block:: text

   eco: 2 far sinks of clknet_3_2__leaf_backend.history.end_gate.clk_regs (74.7 ps) moved to clock_split_0
   eco: 785 port registers, mean arrival 396.8 ps at the slow corner
   eco: port register backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at +32.3 ps of the mean, best net clknet_leaf_44_backend.subdecoder\[11\].unit.clock_gate.gated_clk at +27.7
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 15 nets.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   eco: 70 cells new, moved or resized, 148 nets routed again

The port-register count (785) equals sign-off's count of port registers on
``core_clk``. A first version of the step counted every flop reached from a
port through any logic, 3,317 of them, and moved 168; the next, with a
27 ps bar, moved 59 pass-through flops that sign-off already had within
28.3 ps, onto three leaves. Both were stopped, and neither was routed.

Routing the repair
------------------

Three ways of routing the repaired database were tried on it:

============================================= ======================================
router input                                  first pass
============================================= ======================================
old wires kept, every net's first guides      1,497,198 markers at 30% (earlier layout,
                                              eco_first), 38 GB
old wires kept, guides of the 148 touched     1,633,419 markers at 30%, 42 GB,
nets only (2,726 guides)                      stopped
every signal wire removed, first guides for   converged to 0 markers in 17 passes,
unchanged nets, new ones for touched nets     about 85 minutes, 36 GB
============================================= ======================================

The detailed router does not keep a routed block's wires as they stand, so
the stage removes every signal wire and the block is routed anew from the
guides, which costs a full detailed route.

Run 20: the stage of commit 701a2d2
-----------------------------------

Run 20 is that stage on run 19's database in a clean clone at eight threads,
routed inside the repair's own session, then filled and finished by the flow,
followed by ``signoff run --record`` (into the clone's own record, not the
committed one), ``make handoff``, the own checks, ``make scan-shift`` and
``make reset-x``. The repair's own extraction after routing read:

.. code-block:: text

   eco repaired database:
   worst slack max -37.05
   worst slack min -2.15

Sign-off ended SIGNOFF FAIL, 21 checks passed:

.. code-block:: text

   fail setup/func/SS: -0.03705 ns (at least 0), core_reset_sync.stage2$_DFF_P_/QN to backend.subdecoder[4].unit.clock_gate.icg/ENA; 1 of 27642 endpoints miss
   fail hold/func/FF: -0.002145 ns (at least 0), backend.transpose.line[8].entry[3].value[1]$_DFF_P_/QN to backend.history.data_valid$_SDFF_PP0_/SI; 1 of 27581 endpoints miss
   fail rules/Min_Area/M2: 26374 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 9368 in .../routing/violations.txt
   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 98.616 6.435 um, ...
   fail rule/V1.M2.EN.2: 29997 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail pending/slew/*: nothing fails under the pending row turmeric:electrical:slew/*: remove the row
   fail pending/slew/*: nothing fails under the pending row turmeric:clocks:slew/*: remove the row
   pass slew/func/TT: 44.169 ps (at most 60), backend.reorder.land_first$_SDFF_PP0_/CLK; 0 of 13209 pins over
   pass port_skew/func/SS/core_clk: 0.030439 ns (at most 0.05), backend.subdecoder[11].unit.path_metrics[37]$_DFFE_PP_/CLK at 0.4021, mean 0.3717

================================ ============================ =============================
item                             run 19                       run 20 (repaired)
================================ ============================ =============================
setup at SS                      +12.5 ps                     **-37.05 ps** (1 endpoint)
hold at FF, both modes           **-6.0 ps** (2 endpoints)    **-2.1 ps** (1 endpoint)
pin slew at SS                   **384 ps** on 40 pins        met
clock slew at TT                 **67.65 ps** on 2 pins       44.2 ps
port skew (30 ps own check)      **31.1 ps**                  **30.4 ps**
routing, DRC, LVS                clean                        **fail** (see above)
IR drop, power                   1.37%, 116.4 mW              1.38%, 116.4 mW
own checks, scan shift, reset    pass but port skew           pass but port skew
================================ ============================ =============================

What each result comes from:

- The clock split and the slew repair did what they were meant to: the two
  far flops' clock slew and all 40 slew pins are gone, so those two pending
  rows were stale.
- The setup miss comes from the repair itself. The stage ran without the
  flow's dont-use list, which every flow stage sets for itself, and the slew
  repair put two HB1xp67 (88.7 and 118.6 ps at SS) on the long net into a
  sub-decoder's clock-gate enable. Nothing repaired setup after it.
- Hold: routing the whole block anew moved hold by up to 8 ps, more than the
  6 ps margin.
- The routing, DRC and LVS misses come from running the detailed router inside
  the repair's session. Its DEF has 312,049 routed segments against
  2,463,951 in the base layout, and none of the base layout's 198,724 patch
  rectangles, so the minimum-area and enclosure patches that the flow's own
  routing step adds are missing. Why the same command behaves differently
  inside that session was not found.
- The port-register move took ``path_metrics[37]`` to the leaf whose loads
  arrived earliest (by 4.6 ps), but the new pin lies 26 um from that leaf's
  buffer and the leaf's wire grew with it: the register gained 0.7 ps. The
  estimate should count the wire to the new pin, or the step should pick the
  parent net of the leaf.

Changes after run 20
--------------------

The stage now sets the flow's dont-use list, repairs setup with a 5 ps
margin after the slew repair, repairs hold with 10 ps, and ends with the
global-routed database, which the flow's own detailed routing, fill and
finish steps take up, as in the base flow. That repair (run 21, commit
b78f790's script on run 19's database) inserted 32 slew buffers, found no
setup violation and inserted 256 hold buffers, for 289 changed cells and
561 rerouted nets. The flow's detailed routing of its global-routed database
ended with no violation; the machine that held the run was then replaced,
before fill, and nothing later of that run exists.

Run 22: make signoff from a clean clone
---------------------------------------

``make signoff`` ran at eight threads in a clean clone of commit e126736,
which was fast-forwarded to 0ea5886 during the base flow's global route;
the two differ only in ``flow/port_registers.tcl`` and the specification,
which no stage before the routed repair reads. The base flow took 147
minutes to GDS, as run 19's did, and its repair started from the same
figures as run 21's:

.. code-block:: text

   eco routed database:
   worst slack max 12.50
   worst slack min -9.14
   eco: 2 far sinks of clknet_3_2__leaf_backend.history.end_gate.clk_regs (74.7 ps) moved to clock_split_0
   eco: 785 port registers, mean arrival 396.8 ps at the slow corner
   eco: port register backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at +32.3 ps of the mean moves from clknet_leaf_37_backend.subdecoder\[11\].unit.clock_gate.gated_clk to clknet_2_3__leaf_backend.subdecoder\[11\].unit.clock_gate.gated_clk, estimated -6.3
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 256 hold buffers.
   eco: 289 cells new, moved or resized, 561 nets routed again

The flow's detailed routing of the repaired block took 84 minutes (36.7 GB
at its peak) and ended with no violation. Sign-off of that layout:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 82.065 ps (at most 60), backend.subdecoder[11].unit.path_metrics[37]$_DFFE_PP_/CLK; 1 of 13209 pins over
           fail slew/shift/TT: 82.065 ps (at most 60), backend.subdecoder[11].unit.path_metrics[37]$_DFFE_PP_/CLK; 1 of 13209 pins over
   pass port_skew/func/SS/core_clk: 0.02896 ns (at most 0.05), bridge_reset_sync.stage2$_DFF_P_/CLK at 0.4006, mean 0.3716; 0 of 783 port registers over
   pass setup/func/SS: 0.013467 ns, core_reset_sync.stage2$_DFF_P_/QN to frontend.adaptation.shadow[149]$_SDFFE_PP1P_/D
   pass hold/func/FF: 0.00421 ns, backend.history.write_row[2]$_SDFFE_PP0P_/QN to backend.history.trace_row[1]$_SDFFE_PP0P_/SI
   pass drop/VSS: 1.3704 % (at most 3)
   PASS  routing, drc, lvs, electrical, slack, ir, power, record
   SIGNOFF FAIL turmeric (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every miss of run 20 is gone: setup is met by 13.5 ps, hold by 4.2 ps at
FF in both modes, routing, DRC (0 violations; 43,339 markers lie in 18 rules
that stock blocks break too, which sign-off does not judge) and LVS pass,
and the port registers lie within 28.96 ps of the mean. The one miss is of
the repair's own making: the move put ``path_metrics[37]`` directly on the
parent net of its gate's leaves, whose loads are leaf buffers and whose
input pin nearest the register already had 69 ps of slew at SS, and the
register's clock pin came out at 82 ps at TT. The lock
check read N/A because the clone stands outside the project's own folder;
``signoff run --only lock`` in the working checkout passed (2 of 2 items).
The project's own checks on that layout all passed: gating share 99.91%,
SLVT share 16.85%, utilization 54.74% at the floorplan, 16 chains of 825 to
826 flops, power ratios idle 8.00% and half 62.13% of full load, port skew
29.0 ps against 30, and the scan shift of all 16 chains, the four-state
reset check and the hand-off check passed. ``make signoff`` took 303
minutes and ended with exit status 1, for the sign-off verdict.

Changes after run 22
--------------------

A net whose input pin nearest the register has more than 40 ps of slew at
SS now takes the register only through a leaf buffer of its own, a copy of
the net's tree buffer beside the register, whose delay counts as that of
the fastest tree buffer in the block (23.2 ps at SS on run 22's base). On
run 22's routed base, read with the same extraction, the step then moves
``path_metrics[37]`` through a copy of ``clkbuf_leaf_35`` of its gate, with
+17.0 ps forecast (run 23).

Run 23: the changed repair on run 22's base
-------------------------------------------

Commit 8d5b206 changes only the routed repair's port-register step, which
no stage before ``make eco`` reads. Its run is a clone of 8d5b206 that took
run 22's base results and views as they were (``make eco`` is file-based
on them), then ``make eco``, ``make handoff``, ``signoff run`` and the own
checks at eight threads, 118 minutes in all:

.. code-block:: text

   eco: port register backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at +32.3 ps of the mean moves from clknet_leaf_37_... to clknet_2_3__leaf_... through a copy of clkbuf_leaf_35_..., estimated +17.0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 256 hold buffers.
   eco: 290 cells new, moved or resized, 562 nets routed again
   (detailed routing: 0 violations, 78 minutes, 36.9 GB at its peak)
   pass slew/func/TT: 43.829 ps (at most 60), backend.reorder.land_first$_SDFF_PP0_/CLK; 0 of 13209 pins over
   pass port_skew/func/SS/core_clk: 0.032748 ns (at most 0.05), backend.subdecoder[11].unit.path_metrics[37]$_DFFE_PP_/CLK at 0.4046, mean 0.3719
   pass setup/func/SS: 0.010546 ns; pass hold/func/FF: 0.005284 ns (shift alike)
   SIGNOFF PASS turmeric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   port skew: 32.7 ps from the mean arrival, limit at most 30 ps FAIL

Sign-off passes every check on this layout: setup 10.5 ps at SS, hold
5.3 ps at FF in both modes, clock slew 43.8 ps at TT, pin slew 290 ps at
SS, IR drop 1.37%, power 116.5 mW, routing, DRC (0 violations; 43,207
markers in the rules that stock blocks break too) and LVS. Of the project's
own checks, gating share 99.91%, SLVT share 16.85%, utilization 54.74%,
chains, power ratios (idle 8.00%, half 62.13%), scan shift, the four-state
reset check and the hand-off check pass; port skew fails at 32.7 ps against
the specification's 30 ps. The leaf-buffer copy was forecast at +17.0 ps
with the fastest tree buffer's delay, but it hangs where its parent net
already has 69 ps of slew at SS, so that its delay and the wire to it put
the register at +32.7 ps, 0.4 ps later than before the move. The forecast
should time the copy with the slew at its input, or the copy should hang
from a net with a sharp edge. This was not run in the session.

Changes after run 23
--------------------

Read on run 23's layout with sign-off's parasitics (``make clock-probes``,
flow/clock_probes.tcl, pointed at run 23's folders), the copy's input sat at the far end of the parent
net ``clknet_2_3__leaf`` of ``path_metrics[37]``'s gate, at -4.7 ps of the
mean with 77.5 ps of slew, and the copy (a BUFx12) took 39.4 ps there, not
the 23.2 ps counted for it; the register's clock pin read +34.7 ps of the
mean in that session (+32.7 ps at sign-off, whose mean differs). The
net's driver, ``clkbuf_2_3__f``, puts out its edge at -27.1 ps with 43.7 ps
of slew, and its 13 input pins, leaf buffers spread over about 60 um, see
up to 77.5 ps; the gate's 54 leaves come out between +16.8 and +44.9 ps of
the mean, which is why its port register lay late:

.. code-block:: text

   probe: port_clock_buffer_0 (BUFx12_ASAP7_75t_L) on clknet_2_3__leaf_backend.subdecoder\[11\].unit.clock_gate.gated_clk: input -4.7 ps of the mean, 77.5 ps slew; delay 39.4 ps
   probe:   its net's driver clkbuf_2_3__f_backend.subdecoder\[11\].unit.clock_gate.gated_clk: -27.1 ps of the mean, 43.7 ps slew; 13 input pins, the slowest 77.5 ps slew
   probe:   54 leaves of backend.subdecoder\[11\].unit.clock_gate.icg, their buffers' outputs from +16.8 to +44.9 ps of the mean
   probe:   backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at 1.1 um: +34.7 ps of the mean, 15.4 ps slew

The copy now stands beside the net's driver, within 80 um of the register,
and the step times it in its own session before it decides: a trial copy
is connected there, its own net given 0.17 fF for each micron of wire to
the register (the platform's M5 capacitance, which the tree is built
with), and the arrival at its output read at SS; the trial cell and net
are then destroyed. The timer gives a new pin on an extracted net the
driver's own arrival and slew, which is where the copy stands. The wire to
the register is then counted at the same 0.15 ps a micron as a direct
branch. The step, sourced in a session on run 22's routed base with the
repair's own extraction (RCX, read at SS and FF), read the copy's input
at -26.5 ps of the mean with 42.1 ps of slew and decided:

.. code-block:: text

   eco: port register backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at +32.3 ps of the mean moves from clknet_leaf_37_... to clknet_2_3__leaf_... through a BUFx12_ASAP7_75t_L of its own beside the net's driver, estimated +21.2
   eco: 1 port registers moved; worst estimated of those beyond 29 ps now 21.2 ps

Of the +21.2 ps, 9.1 ps are the wire allowance over the 60.9 um from the
driver to the register, and the rest the copy's output with 10.4 fF on its
net. No line of the SDC that the session then wrote names the trial cell or
its net.

The wire allowance was compared with run 23's layout by the same probe: 75
two-pin nets of 45 to 80 um driven by a buffer into a standard cell, read
with sign-off's SS parasitics, have 0.065 to 0.269 ps of wire delay a
micron (quartiles 0.121, 0.151, 0.186; 0.226 at the 90th percentile). Over
the copy's 60.9 um, the 90th percentile would put the register at +25.9 ps
and the largest at +28.5 ps, both within 30. Commit 0734924 holds the change; run 24 is ``make
signoff`` from a clean clone of it.

Run 24: make signoff from a clean clone of 0734924
--------------------------------------------------

``make signoff`` ran at eight threads in a fresh clone of commit 0734924,
nothing changed during the run. The base flow took 160 minutes to GDS; its
routed database and its tree database have the same checksums as run 22's
(``5_2_route.odb``, ``4_cts.odb``), so the repair started from the same
figures:

.. code-block:: text

   eco routed database:
   worst slack max 12.50
   worst slack min -9.14
   eco: 785 port registers, mean arrival 396.8 ps at the slow corner
   eco: port register backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at +32.3 ps of the mean moves from clknet_leaf_37_... to clknet_2_3__leaf_... through a BUFx12_ASAP7_75t_L of its own beside the net's driver, estimated +21.2
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 256 hold buffers.
   eco: 290 cells new, moved or resized, 562 nets routed again
   (detailed routing: 0 violations, 79 minutes, 36.5 GB at its peak)

Sign-off of that layout:

.. code-block:: text

   pass port_skew/func/SS/core_clk: 0.02879 ns (at most 0.05), bridge_reset_sync.stage2$_DFF_P_/CLK at 0.4001, mean 0.3713; 0 of 783 port registers over
   pass port_skew/func/TT/core_clk: 0.023158 ns; port_skew/func/FF/core_clk: 0.020594 ns
   pass slew/func/TT: 44.115 ps (at most 60), backend.reorder.land_first$_SDFF_PP0_/CLK; 0 of 13209 pins over
   pass setup/func/SS: 0.015142 ns, core_reset_sync.stage2$_DFF_P_/QN to frontend.adaptation.shadow[149]$_SDFFE_PP1P_/D
   pass hold/func/FF: 0.004922 ns (hold/shift/FF alike)
   pass slew/func/SS: worst _127874_/A1 0.2868 ns (at most 0.32)
   pass drop/VDD: 1.0333 %; drop/VSS: 1.3759 % (at most 3)
   pass routing rules 0 violations; drc: 42937 markers lie in 18 rules that stock blocks break too
   SIGNOFF PASS turmeric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The moved register, read with sign-off's parasitics by ``make
clock-probes``, lies at +20.1 ps of the mean at SS against the forecast
+21.2, with 29.9 ps of clock slew; its copy stands beside the net's driver
and takes 36.5 ps at 43.0 ps of input slew:

.. code-block:: text

   probe: port_clock_buffer_0 (BUFx12_ASAP7_75t_L) on clknet_2_3__leaf_backend.subdecoder\[11\].unit.clock_gate.gated_clk: input -23.7 ps of the mean, 43.0 ps slew; delay 36.5 ps
   probe:   backend.subdecoder\[11\].unit.path_metrics\[37\]$_DFFE_PP_ at 60.3 um: +20.1 ps of the mean, 29.9 ps slew
   probe: wire delay of 76 two-pin buffer-driven nets of 45 to 80 um, ps a micron at SS: min 0.066, quartiles 0.121 0.153 0.191, 90th percentile 0.216, max 0.270

The worst port register is now a reset synchronizer,
``bridge_reset_sync.stage2``, at 28.8 ps, which the repair's 29 ps bar
leaves where it is. The lock check read N/A because the clone stands
outside the project's own folder.

The project's own checks on that layout all pass: gating share 99.91%,
SLVT share 16.85%, utilization 54.74% at the floorplan, 16 chains of 825 to
826 flops, power ratios idle 8.00% and half 62.13% of full load, port skew
28.8 ps against 30, the scan shift of all 16 chains, the four-state reset
check and the hand-off check. ``make signoff`` took 298 minutes and ended
with exit status 0:

.. code-block:: text

   SIGNOFF PASS turmeric: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: pass
   SCAN_SHIFT PASS
   make signoff took 298 minutes

This closes every class of the first sign-off's misses on one clean
``make signoff``. The layout picture of the README is run 24's; the
global-route congestion picture is run 22's, whose base route is the same
database.
