Half-load power, canceller held between words
==============================================

Power ratios of the first routed layout measured 72.79% of full-load
standard-cell power at half load, against the limit of 65%. This record
traces that power to the units, gives the RTL change that followed, and
holds the function results of the changed RTL. Its layout figures come from
the next placed and clock-tree layout.

Attribution
-----------

The cells of the released base layout were read from its routed database
and joined with the per-instance power of the three bench runs over their
steady windows. A cell with a flat name (``_094312_``, ``place*``,
``hold*``, ``rebuffer*``, the port buffers) belongs to the unit of the
flip-flops and memories whose data inputs it feeds through logic. Where it
feeds several units, it belongs to the unit of the flip-flops that drive it.
Cells that feed scan inputs only form their own row. Clock buffers and
gates belong to the unit of the flip-flops below them, and the trunk feeds
several units. The figures are standard cells only, and the sub-decoders
are summed over all 16.

============================ ========= ========= ========= ======
unit                         cells     full mW   half mW   share
============================ ========= ========= ========= ======
sub-decoders                 flat      20.07     12.44     62%
sub-decoders                 named     11.47     7.24      63%
sub-decoders                 clock     9.28      5.84      63%
canceller                    flat      3.26      2.85      87%
canceller                    named     2.86      3.04      106%
canceller                    clock     1.44      1.75      122%
pass-through                 flat      2.86      2.86      100%
pass-through                 named     1.58      1.58      100%
pass-through                 clock     0.42      0.42      100%
transpose                    named     1.19      0.70      58%
transpose                    clock     0.63      0.36      57%
transpose                    flat      0.34      0.19      57%
adaptation                   named     0.95      0.80      85%
adaptation                   clock     0.81      0.66      82%
adaptation                   flat      0.65      0.66      102%
block buffer                 flat      0.79      1.06      133%
block buffer                 named     0.06      0.07      102%
block buffer                 clock     0.07      0.06      94%
history                      flat      0.77      0.47      61%
history                      named     0.47      0.40      86%
history                      clock     0.45      0.45      100%
scan paths only              flat      0.71      0.50      71%
clock trunk                  clock     0.50      0.52      103%
input framing                all       0.60      0.44      73%
reorder, output, others      all       1.06      0.73      69%
total                                  63.28     46.06     72.79%
============================ ========= ========= ========= ======

The logic with flat names is mostly the sub-decoders' (20.07 of 30.09 mW),
and they scale with the frames. Half load delivers 57% of the frames that
full load delivers in the same time, so every unit above that share costs
power. The excess
over 57% is 9.9 mW. The canceller and the units it feeds (block buffer,
adaptation) hold 4.7 mW of it, the pass-through and the clock trunk, which no
gate can reach, 2.3 mW, the sub-decoders 2.2 mW and the history 0.4 mW.

Cause
-----

The canceller's clock gate was enabled by the valid bit of any of its five
stages. With a word every other cycle that gate never closed, and every
stage register loaded on every edge. Between two words a stage loaded
whatever its inputs held, so the datapath ran through a value of no word and
back on each gap, and toggled more than at full load. Its output samples
carried the same values to the block buffer's write data and to the
adaptation's sample select. The adaptation's first stage loaded the bus
address and data on every cycle without a word, with the same effect one
unit further on. The history's one gate was open as much at half load as at
full load, and its 128-bit survivor row loaded on every open edge.

Change
------

The canceller now has a unit gate, enabled while any of its registers has
work. Below it, the valid bits keep the old gate, and the data registers of
each stage have their own gate, enabled by the valid or flush bit of the
stage before. The weight update and the majority vote have one gate each.
Between words the datapath holds the last word's values, and so do the
samples that leave it. The adaptation gets the same structure (unit gate,
valid bits, one gate for each stage's data, the three tables below the unit
gate), and the history gets gates of their own for the survivor row and for
the end states, below its old gate. No stage was added and every path keeps
its cycle. Every gate goes through the clock gate wrapper.

The sub-decoders were left alone. Their stage-2 inputs are already isolated
on idle cycles, and the tree above their 16 gates is six buffers, so a gate
above them would save little. Their share above 57% is traced below.

Function
--------

The changed RTL passes every bench test in ``make sim``, the four-state reset
simulation and the function checks of ``signoff run --only
lock,design,bench,coverage,mutants``. Its flat synthesis was checked for
equivalence with ``signoff run --only equiv`` and for the gating share with
the project's own check on the synthesized database:

.. code-block:: text

   make sim           11 of 11 runs BENCH PASS
   RESET_X PASS
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed (lines 99.772 %, branches 98.715 %)
   PASS  mutants      2 of 2 items passed (all 30 of 30 caught, control 20 of 20)
   PASS  equiv        6 of 6 items passed
   gating share: 99.91% of 12675 flip-flops outside the pass-through, limit at least 92.0% PASS

Two mutants fell in the new gates. The one in the enable of the history's
survivor row gate was caught. The one that drops the reset term from the
enable of the adaptation's last data stage was proven equivalent, because
those registers have no reset. No mutant survived. Equivalence compares the
changed RTL with its own netlist, not with the frozen RTL, so the function
against the frozen RTL rests on the bench.

================================ ============ ============
synthesis (flat, SS)             frozen RTL   changed RTL
================================ ============ ============
cells                            99,322       101,437
area (um2)                       19,410       19,652
flip-flops                       13,205       13,203
clock gates                      54           69
================================ ============ ============

Estimate before routing
-----------------------

The changed RTL was placed and its clock tree built in a trial run, and the
power of the three bench runs was estimated on that database with placement
parasitics in place of extraction. The same estimate on the released
layout's clock-tree database came within 0.4 points of the routed ratios,
so it serves for comparison only:

===== ======================= ======================= =======================
load  released tree, est.     changed RTL tree, est.  released, routed
===== ======================= ======================= =======================
full  63.11 mW                64.63 mW                63.28 mW
half  45.77 mW, 72.52%        43.46 mW, 67.24%        46.06 mW, 72.79%
idle  5.90 mW, 9.36%          5.75 mW, 8.90%          6.15 mW, 9.72%
===== ======================= ======================= =======================

At half load the canceller fell from 7.65 to 5.21 mW (registers, logic and
its clock branch), the adaptation by 0.44 mW and the history by 0.2 mW. The
block buffer's logic still draws more at half load than at full load, which
is traced below. Full load rose by 1.5 mW, of which 1.1 mW is logic in the
sub-decoders' cones, whose RTL did not change, and 0.24 mW the larger clock
tree with its 15 added gates. The estimate misses the 65% limit by 2.2
points, and the half-load target of 62% needs more than this change.

Inputs of idle units
--------------------

The transition densities of the half and full bench runs on the clock-tree
database of the changed RTL were compared pin by pin for the sub-decoders,
the block buffer, the canceller and the adaptation. A register or input that
moves on cycles without work would show a higher ratio than the work it
does. The sums below are in 10^9 transitions per second:

=================================== ========= ========= ======
pins                                full      half      ratio
=================================== ========= ========= ======
sub-decoder registers, all 16       1364.8    842.8     62%
of these, branch-metric registers   853.0     527.5     62%
of these, block rows                110.4     67.7      61%
of these, sample and symbols        107.3     66.1      62%
canceller registers                 446.3     286.2     64%
block buffer read data              57.3      35.0      61%
block buffer write data             50.1      62.4      125%
block buffer address                4.6       5.6       121%
adaptation stage 1 data inputs      5.4       6.9       127%
transmit bus registers              263.6     263.9     100%
=================================== ========= ========= ======

The sub-decoders, the block rows, the read data and the canceller move in
proportion to their work. Per cycle with its gate open, a branch-metric
register of sub-decoder 0 toggles as often at half load as at full load.
Its gate is open on 90.4% of the full-load window and on 56.6% of the
half-load window. The two windows each hold output frames 2 to 12, but
they do not hold the same share of work:

==================================== ========= ========= ======
per cycle of the window              full      half      ratio
==================================== ========= ========= ======
canceller first stage loaded         0.778     0.488     63%
sub-decoder gate open                0.904     0.566     63%
block ends (history end gate)        3.5e-3    2.2e-3    63%
output port gate open                0.883     0.504     57%
==================================== ========= ========= ======

Within its window the full-load run takes in fewer words than it sends
out, so the units ahead of the output do 63% of the full-load work at half
load. The pass-through, the clock trunk and the top-level registers (about
4.8 mW) do not scale, so even gating that is perfect on idle cycles gives
about 66% against these windows. The target of 62% cannot be reached by
holding idle inputs alone, and the choice of window has to be settled
first.

Only the block buffer's write port moved on idle cycles. When a RAM is not
accessed, its address and write data fall back to address 0 and the carry,
so at half load both switch between the word and those defaults on every
gap. The adaptation's first-stage data inputs do the same between a word
and the bus request, but those registers are gated and the cone is small.

A trial change let an idle RAM take the arriving word's address and data,
which the canceller holds between words. It passed every function check
(below), and its clock-tree estimate gave these figures for the block
buffer's logic:

============================ ========= ========= =========
block buffer logic           full      half      idle
============================ ========= ========= =========
changed RTL, first round     0.720 mW  0.925 mW  0.001 mW
trial change                 1.060 mW  0.676 mW  0.002 mW
============================ ========= ========= =========

Half load fell by 0.25 mW, but full load rose by 0.34 mW, because the RAM
that is not written now follows every word at full load as well. The trial
was withdrawn, so the RTL is that of the first round. The next change
should let only the RAM that takes the word follow it, and keep the other
on the carry and address 0.

The trial was checked as follows:

.. code-block:: text

   make sim           11 of 11 runs BENCH PASS
   RESET_X PASS
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed (lines 99.772 %, branches 98.718 %)
   PASS  mutants      2 of 2 items passed (all 30 of 30 caught, control 20 of 20)
   PASS  equiv        6 of 6 items passed
   gating share: 99.91% of 12676 flip-flops outside the pass-through, limit at least 92.0% PASS

The gating share was measured on the synthesized and on the clock-tree
database. The whole-block estimate of the trial (full 67.48 mW, half
45.02 mW or 66.72%, idle 6.34 mW or 9.40%) does not compare with that of
the first round. Its placement used the flow scripts of an earlier
revision, with 1.7 mW more in the transmit bus at every load, and its flat
synthesis put 6,600 more cells into the sub-decoders' logic, whose RTL did
not change. Only the block buffer's rows compare.

The narrower change to the write port was not tried.

Power windows
-------------

The work counts above showed that the full-load window did not hold a full
load. The sustained case ends its input 316 ns before output frame 12, so
the last eighth of the full-load window was the block draining frames it
held, and the canceller loaded a word on 0.778 of the window's cycles where
a full load gives 0.875. The bench now ends each load's window at frame 12
or at the last input word, whichever comes first, so that both windows hold
the load they name (full load 1,393 to 3,637 ns, half load 1,981 to
6,355 ns). The throughput figure still counts frames 2 to 12.

``make power-estimate`` on the first round's clock-tree database, with the
bench's new windows:

.. code-block:: text

   power estimate: 70.878 mW in 123124 standard cells
   power estimate: 5.799 mW in 123124 standard cells
   power estimate: 44.296 mW in 123124 standard cells
   power estimate at 4_1_cts: idle 8.18%, half 62.50% of full load (70.88 mW)

=============== ================== ==================
load            old windows        new windows
=============== ================== ==================
full            64.63 mW           70.88 mW
half            43.46 mW, 67.24%   44.30 mW, 62.50%
idle            8.90%              8.18%
=============== ================== ==================

Half load now meets its 65% limit in the estimate, 0.5 points above the 62%
aimed at before routing. The routed figures come from the closing run.

Power rests on the abstract memory views and on a zero-delay simulation
without glitches, so all figures are estimates.
