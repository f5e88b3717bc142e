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
uncertainty. The block is to hold its port registers within 30 ps of its
mean arrival at every corner. In the first routed layout two registers of
the core reset synchronizer lie 103 ps late at SS, and the block is not yet
signed off (its pending list gives every open item).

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

``make handoff`` writes the views of the routed block into ``build/handoff``
and checks them. Every view comes from the flow's final database, so the
views, the GDS and the sign-off run describe the same layout.

====================== ==========================================================
file                   contents
====================== ==========================================================
``turmeric.gds``       the layout, a copy of the flow's final GDS
``turmeric.lef``       abstract of the outline and the pins, with every layer from
                       M1 to M9 blocked over the whole block
``turmeric.v``         gate-level netlist, without the fill, tap and decap cells
``turmeric_ss.lib``    timing model at SS (0.63 V, 100 C)
``turmeric_ff.lib``    timing model at FF (0.77 V, 0 C)
``turmeric_ss.spef``   parasitics of the routed block, one file for each corner
``turmeric_ff.spef``
``turmeric.sdc``       function-mode constraints as read against the built tree
``turmeric_shift.sdc`` shift-mode constraints as read against the built tree
====================== ==========================================================

The timing models are written by OpenSTA (``write_timing_model``) in
function mode, with the clocks propagated through the built tree and the
parasitics of the same corner annotated. Each corner is written in an
OpenROAD session that has loaded only that corner's Liberty (the kit's SS or
FF cells and the memory views). With both corners loaded in one session the
fast model takes the slow corner's operating point and the slow clock
latency in its clock-to-output arcs, which would hide hold misses at the
chip level.

The parasitics are extracted by OpenRCX with the kit's extraction rules. The
kit has one set of rules, so both SPEF files carry the same resistance and
capacitance, and the corners differ only in the cell views.

The netlist and the abstract are written by OpenROAD (``write_verilog`` and
``write_abstract_lef``), and the constraints by ``write_sdc`` after the
block's constraints were read in each mode.

The check that ends ``make handoff`` fails when a view is missing or empty
(a SPEF without nets, or an SDC without the core clock, counts as empty),
when a Liberty view does not state its corner's voltage and temperature,
when a sample arc of the transmit path has the same delay in both models or
a clock-to-output arc is not slower at SS, and when the pins of the abstract
differ from the ports of the netlist in name or direction.

Caveats
~~~~~~~

The memories are platform macros with abstract views and typical timing
only. Their GDS cells are empty, because the kit gives them no layout, and
the chip level must supply a layout for each of them. Inside the block their
timing is derated by 10% at both corners, so every timing figure of the
block that rests on them is an estimate. The port arcs of the models start
or end at registers next to the pins and pass through no memory, but the
block's own timing closure, on which the models depend, is such an estimate.

The models hold the function mode only (``scan_en`` and ``test_mode`` at 0),
so they have no scan paths. Shift timing at the chip level uses the netlist
with its SPEF and ``turmeric_shift.sdc``.

The models are written without the port driving cell of the block's
constraints, because the model would otherwise count the driver of the clock
ports into every arc. Input arcs therefore start from the transition that
the chip level applies at the pin. The clock latency of the built tree is
inside every arc.

The block's derates (5% on cells and nets, 10% on the memories) hardly enter
the models. Written from the clock-tree database with and without them, the setup and
hold arcs came out the same, and the clock-to-output arcs carried the early derate only. The
chip level must therefore apply its own on-chip variation to the
``turmeric`` cell.

The port delays in both SDC files refer to the clock pin of the register
nearest the mean clock arrival inside the block (``-reference_pin``). They
apply to the netlist with its SPEF, for example in flat timing of the chip,
and not to the Liberty cell, whose arcs already count from the clock port.
