Integration notes
=================

``turmeric`` is a hard block for the transceiver DSP. Each lane spreads its
symbols over four instances, so the die carries 16. This page lists what the
chip level must provide and what it can rely on. Ports and registers are in
the interface description (Turmeric-MLSE interface, all sections).

Clocks
------

=============== ========== ===================================================
clock           period     notes
=============== ========== ===================================================
``core_clk``    1.0 ns     functional; 10 ns in ``shift``
``fabric_clk``  2.5 ns     asynchronous to ``core_clk``; 10 ns in ``shift``,
                           from the same tester source as ``core_clk``
=============== ========== ===================================================

Port budgets count from the mean clock arrival at the block's port
registers, so the chip-level tree must deliver ``core_clk`` and
``fabric_clk`` at the block's clock pins as ideal clocks of the stated
uncertainty. The block balances its own port registers to within 30 ps of
its mean arrival at every corner.

The two domains meet only inside the block, in the AHB handshake. The paths
between them are bounded to 1.0 ns with no hold check. The chip level needs
no exception for them.

Resets
------

Both resets are asynchronous at the pins. Minimum lengths are 10
``core_clk`` cycles and 4 ``fabric_clk`` cycles for either reset (10 ns at
the functional clocks). Both clocks must run during a reset. A core reset
alone drops every frame in flight and makes bus accesses end with ERROR until
the fabric domain sees it end. A fabric reset alone leaves the decoding and
the register contents untouched. The specification (Resets) gives the
details.

Data ports
----------

The samples enter on the west edge and the decisions leave on the east edge.
The lane equalizer must present a frame start with ``in_sof`` and must
tolerate ``in_ready`` low at any time. With ``out_ready`` high the block
takes one frame of 14 x SUBDECODERS words every 256 cycles, which is 0.875
words a cycle at 16 sub-decoders against the 0.83 words a cycle that a
quarter lane delivers.

The transmit bus enters on the north edge and leaves on the south edge with
a latency of exactly two ``core_clk`` cycles. Its registers are never reset
or gated.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. In ``shift`` both
are 1 and both clocks are driven by one 100 MHz tester clock. The 16 chains
run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have only an
inverted output, so each chain inverts an odd or even number of times, as
given in the scan report.

Power
-----

The grid is on M8 and M9, over the cell rails and via stacks. The chip level
must feed both rails from above on M9. Static IR drop inside the block is
held to the share of the 3% limit given in the specification.

Hand-off views
--------------

``make views`` builds the GDS, the LEF abstract, the netlist, the SPEF and
Liberty timing views at SS and FF, each written in a session with one corner
loaded, and the SDC of every mode.
