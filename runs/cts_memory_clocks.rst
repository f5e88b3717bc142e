Memory clocks and clock gates in the tree
=========================================

The first clock trees were built on the placed database of the working
checkout (commit f146afa's scripts, placement made before the flow mode's
false path on ``scan_en``). The tree builder puts the nine memories on a tree
of their own, so their clock pins are held out of it and joined to the
register tree afterwards.

Joined to the nearest leaf net, the macros came out far late. Several
macros shared one leaf, whose buffer then drove their pins across the macro
columns:

.. code-block:: text

   Clock core_clk
    752.39 source latency frontend.canceller.delay_line[1].memory.shallow.macro/rclk ^
   -334.83 target latency frontend.canceller.previous_word[53]$_DFFE_PP_/CLK ^
   worst slack min -383.34

The register file's write clock was also left on the tree builder's macro
tree, because only one of its two clock pins is a register clock pin to
OpenSTA. The post-tree hook now gives each memory its own BUFx12 next to its
pin edge, driven from the parent of the nearest leaf buffer that clocks flops,
and moves both clock pins of a register file. The worst hold before repair
went from -383 ps to -149 ps.

The flops' clock arrival at SS then spread from 308 to 386 ps before repair.
The largest part of the spread was the clock gate itself: the wrapper's
ICGx1 (RVT) drove its branch's root buffer with a 188 ps edge and took
104 ps. The pre-tree hook resizes the 54 gates to ICGx4 (LVT). A tree built
with only that change, with no timing repair:

=========================== ============ ============
figure (SS, placement RC)   ICGx1 (RVT)  ICGx4 (LVT)
=========================== ============ ============
flop arrival, min to max    308-386 ps   296-368 ps
flop arrival, 5% to 95%     319-370 ps   310-356 ps
worst setup                 -161 ps      -121 ps
worst hold                  -71 ps       -57 ps
=========================== ============ ============

``-balance_levels`` gave the same tree as the default and is not used.

With the first hook (no resize) the working checkout went on to global
routing with no overflow (26% of the resources used), and the repair there
left -3.6 ps of setup (TNS -5.5 ps) and met hold with its 10 ps margin.
These are global-route estimates, on the abstract memory views.

A clean rebuild with the resize then stopped in the tree step's
legalization, on one of the builder's dummy loads:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  clkload407
   [ERROR DPL-0036] Detailed placement failed.

The dummy load was a CKINVDCx20 beside the history RAMs. The tree is now
built with ``-dont_use_dummy_load``.
