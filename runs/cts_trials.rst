Clock tree trials: memory clocks, port registers and hold margin
================================================================

Five clock-tree runs were made on one trial placement (commit 8f5e1e8's RTL
with the new transmit repeaters, lockup placement and constraints, eight
threads, ``make cts`` after ``make place``), to choose how each memory is
clocked before the closing run. The figures are the post-tree hook's own
lines, with placement parasitics at SS and FF, and rest on the abstract SRAM
views, so they are estimates.

Placement
---------

The three repeaters in each bit's column cut the pass-through's 130 um runs
into quarters. Placement's repair then found 36 slew misses where the
released flow had found 210:

.. code-block:: text

   transmit_banks: 792 repeaters between the banks
   [INFO RSZ-0034] Found 36 slew violations.

Memory clocks
-------------

The released flow hung each memory's buffer on the parent of its nearest
register leaf. The fakeram views ask 50 ps of hold on every input, and the
write data of most memories comes from registers behind clock gates, whose
branches reach them about 100 ps before the register tree's leaves, so the
hold repair put up to 13 buffers on the write data and the block-buffer RAM
missed setup by 71 ps after routing.

======== ================================================ ========== ========== ============ =======================
trial    memory clock candidates                          port mean  pre-repair hold buffers  result
                                                          (SS, ps)   setup/hold
======== ================================================ ========== ========== ============ =======================
1        every net from the leaf's parent to the root,    466        -88.8 /    over 12,700  stopped; the port
         buffer at the macro; port registers moved to                -166.3     (still       register set held 3,302
         the leaf nearest the mean                                              running)     registers, not 770
2        as 1, port register set corrected                479.6      -50.5 /    13,360       hold -61.3 after repair
                                                                     -166.3
3        as 2, buffer beside the chosen net's driver,     382.9      -105.8 /   not run      long wires made the
         port registers left alone                                   -224.3                  memory clocks late
4        only nets driven within 50 um of the pins        385.4      -          not run      mostly the leaf's parent
5        the leaf's parent and the eight nearest          376.4      -57.9 /    13,761       kept
         ungated tree nets within 50 um                              -72.2      (15 ps
                                                                                margin)
======== ================================================ ========== ========== ============ =======================

Trial 2 showed the cause of its late tree: the memories' stubs hung on the
delay chain at the root of the register tree slowed each of its six buffers
from about 25 ps to 32 to 68 ps, so every register arrived about 100 ps
later, while the gated branches did not move. Trial 1's register mover
piled the north bank on one leaf, whose buffer then took 80 ps. The mover
was removed; the hook now only prints the spread of the port registers.

Trial 5 keeps every stub short and adds the ungated nets that feed the clock
gates, which arrive ahead of the register leaves:

.. code-block:: text

   frontend.block_buffer.frame_memory\[0\].memory.macro clocked by memory_clock_buffer_5 from delaynet_15_core_clk (candidate 7), hold 9.9 ps, setup 41.1 ps
   frontend.canceller.delay_line\[0\].memory.shallow.macro clocked by memory_clock_buffer_7 from delaynet_9_core_clk (candidate 2), hold 42.9 ps, setup 37.7 ps
   backend.history.ram1.macro clocked by memory_clock_buffer_1 from clknet_2_3__leaf_core_clk_regs (candidate 1), hold -103.2 ps, setup 248.0 ps
   770 port registers on core_clk, mean arrival 376.4 ps, farthest backend.output_port.skid1\[1\]$_DFFE_PP_ at 26.0 ps from it

Eight of the nine memories met hold before repair, or came within 15 ps of
it; ``backend.history.ram1`` found no early net within 50 um and keeps its
hold buffers. The port registers lie within 26 ps of their mean.

Hold margin
-----------

With a 15 ps margin, trial 5's repair inserted 13,761 hold buffers, against
3,875 in the released flow with 10 ps. Before the repair, 8,056 endpoints
were within the margin, and 6,978 of them were scan inputs (2,538 below zero
and 4,440 between 0 and 15 ps), where a flop's QN drives the next flop's SI
directly. Every extra picosecond of margin buys a buffer on thousands of
those paths, so the closing run uses 12 ps, 2 ps more than the 1.2 ps that
routing took from the released layout's worst hold.

Not checked
-----------

None of the trials went past the clock tree, so their routing and sign-off
figures are unknown; the closing run is the first to take trial 5 to GDS.
The reason for the 100 ps lead of the gated branches over the register
leaves, which the tree builder's latency balancing leaves, was not traced.
