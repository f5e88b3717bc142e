Clock tree trace and scan order after the tree
==============================================

Release 1.1's final netlist holds 12,790 hold buffers, and 9,521 of them
lead only to scan inputs. Its clock tree spreads the flip-flops' arrivals
over about 170 ps at SS, and the port registers reach the specification's
30 ps only through the routed repair's register move. This record traces the
tree that the builder makes and the hold misses that the chains cause, and
gives the first fix, the scan order after the tree. All figures come from
release 1.1's placement (run 25's ``3_place.odb``), eight threads,
placement parasitics, and rest on the abstract SRAM views, so they are
estimates. SS figures are late arrivals at the slow corner and FF figures
early arrivals at the fast corner. The flow estimates clock wires as M5,
and arrivals marked M5 are read that way. The others were read with the
platform's default clock wire, which makes the tree later and wider (run
28's mean is 418.7 ps at SS with M5 and 448.5 ps without), so they compare
only with each other.

Trace of the builder's tree
---------------------------

The builder's tree was written before any change of the post-tree hook
(``clock_tree_synthesis`` with the flow's arguments, then legalization,
memory clock pins left out), and read at the input and output of every
clock gate and at every leaf. The builder reports 74 clock nets, clusters
the 69 gates (it counts them with the macros) in groups of up to four over
168 um on the root tree, and puts 59 delay buffers on the trunk:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 46 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 534 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0036]  inserted 57 delay buffers

=============================== ======= ================= ================= ============
group                           flops   gate input (SS)   group means (SS)  spread in a
                                                                            group (SS)
=============================== ======= ================= ================= ============
16 sub-decoder gates            451     226 to 329 ps     424 to 504 ps     69 ps mean,
                                each                                        113 ps worst
47 other core gates             2 to    174 to 375 ps     415 to 494 ps     up to 77 ps
with flip-flops                 576
ungated registers (behind 14    534     -                 463 ps            58 ps
buffers)
=============================== ======= ================= ================= ============

The gated branches' lead at the gates' inputs, 90 to 290 ps ahead of the
flip-flops, is the delay of each gate and its own subtree, and the builder
balances it on purpose by the point at which it taps each gate. What it
does not balance has two causes:

- Inside a gate's subtree the builder's H-tree stops splitting a branch at
  15 sinks, so a bottom net drives 9 to 19 leaf buffers over 60 to 120 um.
  In ``backend.subdecoder[13]`` the net ``clknet_2_3_0`` drives 19 leaf
  buffers over 79 um with 286 ps of slew, its leaf buffers' inputs arrive
  at 452 to 485 ps against 406 to 427 ps on the gate's shortest bottom net,
  and the slow edge adds 20 ps to each leaf buffer's own delay. The leaf
  nets themselves are short (4 to 20 um, 3 to 15 flip-flops).
- Between gates, the tap points on the trunk leave the group means 90 ps
  apart.

Over all 13,116 ``core_clk`` flip-flops, after the hook's flop and memory
steps, the arrivals have a standard deviation of 26.8 ps at SS (18.4 at FF)
and lie from -85.5 to +87.1 ps around the mean of 462.5 ps. The builder's
``-balance_levels``, ``-sink_clustering_levels 2`` and a smaller gate
clustering (``-macro_clustering_size 2 -macro_clustering_max_diameter
40``) were tried on the same placement. The first two left every branch as
it was, and the third made the spread worse (standard deviation 40.7 ps,
the worst port register at 149 ps). The tree is therefore rebuilt by the
hook (cts_balance).

Scan inputs within the hold margin
----------------------------------

The chains were stitched at placement in 16 bands from west to east, before
the tree existed. Each flip-flop's QN drives the next one's SI with no
logic between. The hold slack of every scan input on the builder's tree,
with the flow's constraints, is as follows:

================================ ========= ================ ==========
scan input driven by             inputs    under the 12 ps  negative
                                           margin
================================ ========= ================ ==========
a flip-flop on the same leaf     2,980     0 (mean 21.0)    0
a flip-flop on another leaf      10,201    6,317            3,358
================================ ========= ================ ==========

A step between two leaves of different branches loses 10 to 15 ps at FF to
the 5% derates on the part of the tree that they do not share, so even a
step onto a leaf clocked 5 ps earlier has a mean slack of 11 ps, inside the
margin.

Scan order after the tree
-------------------------

``flow/scan_order.tcl`` stitches the chains again after the port step, in
the order of a walk of the tree: the flip-flops of a net by falling early
arrival, then its subtrees by falling mean early arrival, fabric flip-flops
first. The walk is cut into 16 equal chains at unit boundaries, so that a
synchronizer's first stage keeps its second stage behind it. One chain
changes clock, through one lockup latch on the launching flip-flop's leaf.
A step over 20 um gets a BUFx2 beside the launching flip-flop, because the
first trial without them let the long scan wires load critical QN pins
(``core_reset_sync.stage2`` reached 275 ps of slew and the setup slack
before repair fell from -105 to -230 ps). With them the setup slack before
repair was -95.8 ps.

.. code-block:: text

   scan_order: 13203 flops in 16 chains of 825 to 826, 1 lockup latches, 520 buffers on steps over 20 um, scan wire 59328 um before and 60501 um after (flop to flop)
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0046] Found 1126 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2915 hold buffers.
   worst slack max 12.99
   worst slack min 10.72

======================================== ================ ================
clock-tree stage (run 25's placement)    release 1.1      scan order
                                         (run 25)         (run 28)
======================================== ================ ================
scan inputs under 12 ps before repair    6,336            222
endpoints with hold misses               6,702            1,126
hold buffers inserted                    12,074           2,915
setup / hold after repair                11.54 / 10.69 ps 12.99 / 10.72 ps
hold buffers at global route             460 (run 19)     112
nets routed at global route              116,300          107,662
wire length at global route              925,107 um       917,298 um
global-route overflow                    0                0
setup at global route                    10.46 ps         10.19 ps
standard-cell area at the clock tree     15,255.3 um2     14,626.3 um2
full-load standard-cell power estimate   69.60 mW         68.75 mW
at the clock tree (TT)
idle and half-load estimates at the      -                7.71%, 62.02%
clock tree (TT)
======================================== ================ ================

The power figures are ``make power-estimate`` on each clock-tree database
(the gate-level workload, idle and half-load runs of the netlist with
placement parasitics). Release 1.1's routed layout read 69.32 mW, 8.00% and
62.13% at sign-off, so the estimates at the clock tree run slightly high.
The 520 buffers on long scan steps count in the area, and the hold buffers
fall from 12,074 to 2,915.

The first version of the step broke the function. Repair had shared one
old chain end's scan-out net with logic, and that net kept the port's name
once the port was moved, so the written netlist joined the logic to the new
chain end. Sign-off's equivalence check of the clock-tree database found it
(12 registers of ``backend.subdecoder[11]`` and 4 of
``frontend.canceller`` differing, with ``scan_en`` and ``test_mode`` at 0),
and so did the gate-level workload run of ``make power-estimate``. Run 26,
which had reached detailed routing with that version, was stopped. With the
net renamed, the equivalence check of the clock-tree database passes (80 s).
Run 28 repeated the clock tree with the fixed step and gave the same
clock-tree figures as run 26, and the table gives run 28's.

The chains keep 825 or 826 flip-flops each. Their order is read from the
netlist by ``make check-chains`` and the scan shift simulation, so neither
check changes.

Rebuild of the gated branches, not adopted
------------------------------------------

A script in the post-tree hook rebuilt every gated branch whose leaf
buffers' inputs lay more than 15 ps apart: leaf buffers in clusters of at
most 10 within 35 um, clusters in groups of four, a BUFx12 at the centre of
each level's loads. Each clock port drove one buffer beside its pin, slow
nets got a second leaf buffer or a repeater, and every gate and the
register tree's head moved to a trunk net within 60 um with a BUFx12 delay
chain, so that every group's mean met one target at SS over five rounds.
On the same placement, with the scan order (its first version) and the
flow's repair, read with the default clock wire:

=================================== ================ ================
clock-tree stage                    builder's tree   rebuilt branches
                                    (run 26)         (run 27)
=================================== ================ ================
mean arrival at SS                  448.5 ps         540.8 ps
standard deviation at SS / FF       25.5 / 18.0 ps   12.4 / 8.1 ps
flip-flops, min to max at SS        -71.5 to +94.0   -51.2 to +45.3
port registers at SS                -29.2 to +28.4   -17.9 to +11.6
port registers at FF                -21.8 to +21.0   -9.6 to +9.6
clock buffers                       1,789            2,298
clock nets over 45 ps at SS         99               34
endpoints with hold misses          1,126            2,049
hold buffers inserted               2,915            4,802
=================================== ================ ================

The rebuild reaches the port-register target before routing, but it adds
about 510 BUFx12 that switch every cycle and 92 ps of insertion delay, and
the longer part of the tree that two registers in different branches do
not share loses more to the derates, so hold repair needed 1,887 more
buffers. It is not part of the flow. A rebuild that keeps the insertion
delay, for example one that splits only the overloaded bottom nets, was not
tried.

Port leaves moved within their gate
-----------------------------------

Run 29 kept the builder's tree and the scan order, and after the port step
moved each leaf buffer of port registers that lay more than 8 ps from the
mean at SS or FF to the tree net of the same gate, within 40 um, whose
arrival plus 0.08 ps a micron of wire fitted best, keeping a move only if it
helped. At that point the port step saw every port register within 22.5 ps
at SS, so one leaf moved:

.. code-block:: text

   port_leaves: clkbuf_leaf_36_core_clk_regs from clknet_2_2__leaf_core_clk_regs to clknet_leaf_2_core_clk, 22.5 ps to 19.4 ps, kept
   [INFO RSZ-0032] Inserted 2777 hold buffers.
   worst slack max 10.74

Read again on the finished clock-tree databases, with the port registers
that the same rule finds in the final netlist:

=========================== ================== ================== ================== ==================
port registers (768)        run 28, M5         run 29, M5         run 28, default    run 29, default
=========================== ================== ================== ================== ==================
at SS                       -10.3 to +22.5 ps  -19.4 to +16.6 ps  -29.2 to +28.4 ps  -29.0 to +12.8 ps
at FF                       -7.1 to +17.9 ps   -9.6 to +9.0 ps    -21.8 to +21.0 ps  -21.7 to +9.0 ps
over 20 ps at SS            3                  0                  170                170
=========================== ================== ================== ================== ==================

With the flow's own estimate the step brings every port register within
20 ps at SS and FF at the clock tree, with 0.6 ps to spare at SS
(``core_reset_sync.stage1``). Routing moved release 1.1's worst port
register from 22.5 ps at the port step to 28.8 ps at sign-off, so the
margin is likely too small after routing. The step is in the flow from
this run on, and its routed figure comes with the next full run.

Routed, without the routed repair
---------------------------------

Run 28 went on through the base flow's detailed routing (87 minutes, no
violation left) and finish, without the routed repair that ``make
signoff`` adds. The flow's final report, with the platform's extraction
rules, against release 1.1's base layout (run 25) at the same point:

======================================== ================ ================
base layout, flow's final report         run 25           run 28
======================================== ================ ================
setup at SS                              12.50 ps         10.86 ps
hold                                     -0.52 ps (1)     3.46 ps (0)
pins over the slew limit                 40               24
hold buffers                             12,534           3,027
standard-cell area                       15,292.2 um2     14,638.8 um2
cells                                    115,515          106,532
======================================== ================ ================

``signoff run`` on that base layout (``-D variant=base``, eight threads,
25 minutes) ends SIGNOFF FAIL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 253 s
   PASS  slack        36 of 36 items passed, 307 s
   FAIL  electrical   11 of 13 items passed, 296 s
           fail slew/func/SS: 24 pins over; worst place15453/A 0.3577 ns (at most 0.32), place15454/A 0.3574 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 796 s
           fail slew/func/TT: 69.115 ps (at most 60), backend.history.history_free[1]$_SDFF_PP1_/CLK; 2 of 13204 pins over
   PASS  power        4 of 4 items passed, 882 s
   PASS  gatesim      22 of 22 items passed, 1116 s
   FAIL  lvs          1 of 3 items passed, 253 s
           fail gds/cells: 241994 cells differ between the GDS and the database: _096400_ (INVx1_ASAP7_75t_R) is not at its place in the GDS, ...
   SIGNOFF FAIL turmeric (not signed off): 24 passed; failed: drc, lvs, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is 10.9 ps at SS and hold 3.7 ps at FF, the equivalence check and the
gate-level runs pass, and power is 115.49 mW, of which 68.34 mW are
standard cells (release 1.1: 69.32 mW). Port skew is 36.7 ps at SS
(``backend.subdecoder[6].unit.stage3_branch_metrics[35]``, one of the 797
port registers that sign-off finds) and 24.4 ps at TT, clock skew 99.2 ps.
The slew and clock-slew misses are the kinds that the routed repair exists
for, and it was not run. The DRC and LVS failures come from the base
variant's GDS, whose cells do not stand where the database has them
(305,301 markers); the release flow streams the routed repair's variant,
and the cause in the base variant was not traced.

Port registers, attempt 3: the estimate and the chain ends
-----------------------------------------------------------

Run 28's 36.7 ps at sign-off was read register by register against its
clock-tree database. Two causes came out.

**Chain ends are port registers.** A timing query on run 28's final
netlist, with ``scan_en`` and ``test_mode`` held at 0 as sign-off's
function mode holds them, finds 799 core_clk registers on paths from an
input or to an output (sign-off counts 797). Among them are each chain's
first flip-flop, whose SI is timed from its ``scan_in`` port, and each
chain's last, whose QN drives its ``scan_out`` port. The port step's own
list (768 registers) leaves the scan ports out, and the scan order, which
comes after it, puts whatever flip-flop falls at a cut at a chain's end.
Sign-off's worst register, ``backend.subdecoder[6].unit.stage3_branch_metrics[35]``,
ends the chain of ``scan_out[15]``, and the next one in the tree's order,
``...stage3_branch_metrics[34]``, begins that of ``scan_in[13]``: both lay
at +30.9 ps at the clock tree with the flow's estimate, and at +36.7 ps at
sign-off. Two ``backend.transpose`` chain ends lay at +54.0 ps at the
clock tree and +23.1 ps at sign-off.

**The M5 estimate moves whole branches.** Offsets from the mean at SS,
sign-off's extraction against the clock tree's estimate, over those 799
registers (difference = sign-off minus estimate):

============================== ========== ========== ===============
register group (run 28)        registers  difference sign-off
============================== ========== ========== ===============
``passthrough.north_bank``     264        +8.9 ps    +1.4 to +25.4
``passthrough.tx_out``         264        +12.0 ps   +3.0 to +16.7
``frontend.framing.word_data`` 128        -12.8 ps   -2.0 to +4.3
``backend.output_port``        106        -10.2 ps   +0.5 to +6.5
============================== ========== ========== ===============

Following one register of each kind from the clock port at SS, with
sign-off's SS parasitics read into the flow's timer and with the estimate,
the estimate is 32 ps slower to ``word_data[5]``, spread over every level
of the trunk and of the ``frontend.framing.data_clk`` branch, and only
10.7 ps slower to ``north_bank[235]``, nearly all of it in the root wire
and the delay chain: the four levels of the ungated register tree agree
within 0.3 ps. The mean, almost all of whose registers sit behind clock
gates, is 18 ps earlier in the extraction, so the ungated port registers
come out later against it and the gated ones earlier.

The routed clock nets of run 28 carry 0.158 fF and 50.8 ohm a micron in
sign-off's SS parasitics (0.145 fF and 24 to 30 ohm on the nets over
30 um), against the M5 estimate's 0.172 fF and 19.3 ohm. The arrivals of
run 28's clock-tree database were read again with other clock wires and set
against sign-off's, per register, as offsets from each side's own mean
(standard deviation of the difference, and its largest value over the port
registers):

=============================== ============== ============== ==========
clock wire in the estimate      all registers  port registers largest
=============================== ============== ============== ==========
M5 (the flow's)                 7.4 ps         10.4 ps        31.0 ps
M4                              8.9            12.9           38.3
M3                              12.2           12.5           44.9
M2                              19.7           20.3           72.3
platform default (51 ohm/um)    17.7           15.0           58.6
global route, routed layers     6.7            10.8           23.0
19.3 ohm/um, 0.146 fF/um        5.8            5.9            20.8
19.3 ohm/um, 0.130 fF/um        5.4            3.9            15.2
19.3 ohm/um, 0.115 fF/um        5.2            2.3            11.8
19.3 ohm/um, 0.100 fF/um        5.5            2.2            11.8
=============================== ============== ============== ==========

M5's resistance with 0.115 fF/um tracks sign-off best, with sign-off's port
registers 4.6 ps earlier than the estimate on average. The same reading on
release 1.1's final database, which the fit did not see, gives 2.4 ps
(largest 9.7 ps, sign-off 2.9 ps earlier on average) against 10.8 ps
(largest 31.0 ps) with M5. The capacitance lies below the extracted
0.145 fF/um; why a lighter wire fits was not traced, and the value is a fit
to these two layouts.

A third layout came later: run 30's base layout (release 1.2 before its
routed repair, run 29's tree), read by sign-off's clocks check alone
(``signoff run --only clocks -D variant=base``) against run 30's
clock-tree database read with the query. With the port wire the difference
has a standard deviation of 2.2 ps at SS (largest 11.7 ps, sign-off 4.8 ps
earlier on average) and 1.8 ps at FF, against 10.2 ps (32.8 ps) and 6.1 ps
with M5. The largest misses sit in sub-decoder subtrees: the two
``backend.subdecoder[11].unit.path_metrics`` port registers read +21.0 ps
with the port wire and +30.4 ps at sign-off, 14 ps above the average
difference, in the subtree whose level-2 nets drive about 13 leaf buffers
each.

**Changes.**

- The port step and the port-leaf step judge the port registers with that
  wire (``port_wire_rc`` in flow/clock_procs.tcl); the stage then returns
  to the M5 estimate for the scan order, repair and the reports.
- The scan order takes every chain's first and last flip-flop from the
  flip-flops of its clock, outside synchronizer pairs, that lie within
  3 ps of the mean at SS and at FF with the same wire, the nearest to the
  chain's end; they may come from another chain, so lengths move by a few
  flip-flops.
- The port step keeps a move only if the squared excess beyond 8 ps over
  all port registers shrinks (it summed the excess beyond 15 ps), and if no
  port leaf is taken more than 8 ps ahead of the mean.

**Trials.** Each on release 1.1's placement, through the clock tree at four
threads, read with the same query: sign-off's kind of port register on
core_clk, offsets from the mean with the port registers' wire (and with
M5). Run 29's figures come from the clock-tree database of run 30, the
release run of release 1.2, whose clock tree is run 29's (same log lines,
2,777 hold buffers).

.. list-table::
   :header-rows: 1
   :widths: 8 38 22 18 14

   * - run
     - change
     - port registers, SS / FF, port wire
     - with M5, SS
     - hold buffers at the clock tree
   * - 29
     - the flow of release 1.2
     - -21.6 to +32.9 / -14.1 to +20.1, 10 over 20 ps
     - -28.2 to +53.9
     - 2,777
   * - 31
     - port wire in the port steps; ends from the chain's own flip-flops
       (the best lay 20.0 ps from the mean in one chain, whose part of the
       tree was all late); port step as before
     - -21.2 to +11.6 / -11.9 to +9.6, 12 over 20 ps
     - -24.3 to +13.8
     - 2,840
   * - 32
     - ends from any chain, within 3 ps; port step on the squared excess
       beyond 8 ps
     - -20.4 to +12.9 / -11.6 to +10.6, 7 over 20 ps
     - -24.3 to +13.0
     - 2,865
   * - 33, 34
     - no move may leave the earliest port leaf beyond 15 ps (33) or 8 ps
       (34) ahead, unless the earliest already was; both kept the gate move
       below and were stopped in the port step
     - -
     - -
     - -
   * - 35
     - no move may take any port leaf beyond 8 ps ahead, unless it already
       was
     - -6.5 to +13.0 / -4.1 to +10.6, none over 20 ps
     - -19.0 to +13.0
     - 2,705

In run 29's tree the worst are chain ends again (two ``backend.transpose``
registers at +32.9 ps, two ``stage3_branch_metrics`` registers at
+30.7 ps), and the reset synchronizers, whose leaf the port-leaf step
moved from the register tree to a net of the main tree, lie at -21.6 ps
with the port wire where the M5 estimate put them at +19.4 ps.

In runs 31 and 32 the port step moved ``backend.output_port``'s clock gate
one delay buffer up for its latest leaf (+21.2 ps). That took the gate's
other leaves, and their 88 port registers, to -15 to -20 ps at SS, and
neither the plain sum nor the squared sum refused it. Run 35 refuses it,
and moves the delay buffer above the gate instead, which the same bound
allows; its other kept steps are those of runs 31 and 32, and the
port-leaf step moves the same three register-tree leaves (10.3, 9.8 and
13.9 ps to 2.0 ps). Run 35's log names the wrong leaf and offset in each
step line of the port step, because the bound's loop reused the line's
variables; the flow's script was corrected after the run, and only the
printed line changed.

In run 35 every chain end lies within 2.9 ps of the mean at SS and FF, the
16 chains hold 819 to 828 flip-flops with one lockup latch, 529 steps are
buffered, and the clock tree's hold repair inserted 2,705 buffers. Setup
was 11.56 ps after the stage. Its port registers' worst is the north
bank's +13.0 ps at SS. On run 28 sign-off put the north bank 3.9 ps
earlier than this wire (standard deviation 0.8 ps), and all port registers
4.6 ps earlier (2.3 ps), so about +9 ps at SS would follow, and the
early side near -11 ps. Sixteen of run 35's port registers sit in
sub-decoder subtrees, between -1.9 and +2.4 ps with the port wire, and
run 30 read such registers up to 9.4 ps later at sign-off than the port
wire (``subdecoder[11]``). That is a forecast: run 35 was not routed, and its port skew at sign-off,
power, area and final hold-buffer count are not known.

Run 35's clock-tree database passes ``make check-chains`` (16 chains of
819 to 828, no chain fault) and sign-off's equivalence check (``signoff
run --only equiv -D stage=4_cts``, scan_en and test_mode held at 0, the
scan outputs not compared). Its global route, at four threads, has no
overflow on any layer, setup 9.98 ps at SS and 125 hold buffers, against
run 28's 10.19 ps and 112. ``make power-estimate`` of its clock-tree
database gives 68.61 mW of standard cells at full load (run 28: 68.75 mW);
the idle and half-load runs were not made for it.

Scan-out port buffers
---------------------

Run 30, the release candidate of release 1.2 (release_1_2_candidate),
failed sign-off's electrical check on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 867 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]

and its hand-off check failed on the same port, since the netlist joins it
to the last flip-flop's net with an ``assign`` and the parasitics carry it
under that net's name (``_009127_``). The scan order removes the old chain
from each ``scan_out`` port; where the port's buffer also drove logic, it
cut the port loose and then joined it straight to the new chain's last
flip-flop. In run 30 that flip-flop stood near the port and no later
repair buffered the net; in run 35 the same port got a buffer from slew
repair. The port now gets a BUFx2 of its own (``scan_out_buffer_N``),
whose output net takes the port's name. Run 36 is run 35's clock tree with
that change: ``scan_out_buffer_15`` drives ``scan_out[15]``, every
``scan_out`` port's net bears its name and has one buffer as its only
driver and load, ``make check-chains`` passes (819 to 828), and the rest
of the stage's figures equal run 35's (2,705 hold buffers, 11.56 ps of
setup). Sign-off's equivalence check of its clock-tree database passes
(``--only equiv -D stage=4_cts``).

The ``subdecoder[11]`` subtree, traced
--------------------------------------

Run 39 is ``make subtree-probe`` (``flow/subtree_probe.tcl``) on run 30's
final layout, once with sign-off's SS parasitics from run 30's sign-off
run and once with the fitted clock wire on the same layout, and once on
the clock tree of run 36 with the fitted wire. It lists every net under
the gates of ``backend.subdecoder[11]`` and, for comparison,
``backend.subdecoder[5]``, a gate of the same size whose registers sign-off
puts where the estimate does. Offsets are from the mean register arrival
of ``core_clk`` at SS; "span" is the half perimeter of the net's pins.

.. code-block:: text

   subtree: level 1 clknet_0_backend.subdecoder\[11\]... driver BUFx12_ASAP7_75t_L -105.6 ps, 2 buffers, 0 registers, span 70.4 um, slowest input 24.0 ps
   subtree: level 2 clknet_1_1_0_backend.subdecoder\[11\]... driver BUFx12_ASAP7_75t_L -70.5 ps, 2 buffers, 0 registers, span 35.9 um, slowest input 25.4 ps
   subtree: level 3 clknet_2_1__leaf_backend.subdecoder\[11\]... driver BUFx12_ASAP7_75t_L -29.6 ps, 17 buffers, 0 registers, span 94.4 um, slowest input 90.2 ps
   subtree: level 3 clknet_2_0__leaf_backend.subdecoder\[11\]... driver BUFx12_ASAP7_75t_L -33.5 ps, 15 buffers, 0 registers, span 80.6 um, slowest input 91.1 ps
   subtree: level 4 clknet_leaf_44_backend.subdecoder\[11\]... driver BUFx12_ASAP7_75t_L +24.8 ps, 0 buffers, 6 registers, span 3.5 um, slowest input 16.3 ps registers +24.9 to +25.2

(run 30's final layout with sign-off's parasitics, net names shortened).
By level, sign-off minus the fitted wire on the same layout:

============================ ============= ============ ============= ===================
level (run 30, final layout) nets          sign-off     sign-off      branch nets: leaf
                                           offset (ps)  minus fitted  buffers, span, and
                                                        wire (ps)     slowest input at SS
============================ ============= ============ ============= ===================
``subdecoder[11]`` gate      1             -135.0       -4.0
level 1                      1             -105.6       -3.3
level 2                      2             -72.0, -70.5 -2.3 to +0.1
level 3 (branch nets)        4             -33.5 to     -1.8 to +5.8  10 to 17, 66 to 94
                                           -25.9                      um, 61 to 91 ps
leaf buffers                 53            +13.0 to     +1.8 to +15.7
                                           +39.7
``subdecoder[5]`` gate       1             -139.3       -10.4
level 1                      1             -110.2       -10.3
level 2 (branch nets)        4             -70.5 to     -8.6 to -6.9  9 to 18, 64 to 91
                                           -67.5                      um, 72 to 120 ps
leaf buffers                 54            -33.4 to     -4.9 to +3.1
                                           +17.1
============================ ============= ============ ============= ===================

What the trace shows:

- ``subdecoder[11]``'s subtree has one buffer level more than
  ``subdecoder[5]``'s: the builder put two buffers on its 70 um level-1
  net, and four below them, so that its registers sit four buffers below
  the gate against three.
- In both subtrees the error of the fitted wire grows at the last branch
  level, the nets that drive 9 to 18 leaf buffers over 64 to 94 um with
  61 to 120 ps of slew at their slowest input: from the branch driver to
  the leaf buffer's output, sign-off reads 2 to 16 ps more than the
  estimate.
- In ``subdecoder[5]`` that is offset by its gate and first levels, which
  sign-off reads 7 to 10 ps earlier than the estimate. In
  ``subdecoder[11]`` the gate reads 4 ps earlier and the extra level's
  short nets read as estimated, so nothing offsets it, and its leaves end
  1.8 to 15.7 ps later than the fitted wire puts them.
- The fitted wire is one resistance and capacitance for the whole tree,
  so it is right on average and wrong by subtree. The port steps cannot
  see this error.
- On run 36's clock tree, which the release run of release 1.2 rebuilt
  byte for byte (run 37), the same subtree has the same shape: branch nets
  of 12, 9, 17 and 15 leaf buffers, with 45 to 78 ps at their slowest input
  by the fitted wire, and leaves from -11.4 to +21.9 ps of the mean.

The structural change that follows is to split the gated subtrees' branch
nets into nets of fewer leaf buffers, which cuts their slew and the part
of the delay that the estimate misses, and to keep the segment buffers of
a gate's first net from adding a level. It was not tried: it changes every
gate's subtree and needs a routed run of its own.

Not checked
-----------

Run 26 was stopped in detailed routing, so its routed figures are unknown.
Run 28 was not taken through the routed repair, and run 29 (the
port-leaf step) was routed only as run 30 (release_1_2_candidate).
Runs 31 to 35 (attempt 3) went to the clock tree, and run 35 to global
route; none was routed. Attempt 3 was routed and signed off as release
1.2 (run 37, release_1_2): port registers within 16.6 ps at SS, 13.9 ps
at TT and 12.9 ps at FF, with no register moved by the routed repair.
The worst is early, ``backend.output_port.out_data[21]`` at -16.5 ps of
the mean at SS, beyond the forecast's early side of about -11 ps; how far
the late side reached was not read out, since the check reports the worst
register only.
Full-load power was not estimated for runs 26 and 27, because their
gate-level runs failed on the broken net. TT arrivals are not read at the clock tree, since the flow loads only
the slow and fast corners.
